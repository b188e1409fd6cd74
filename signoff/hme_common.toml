# hme as designed: macros, scan, crossings and structure, the same in both
# speed grades and their leakage recoveries

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

# Clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
reason = "the core reset is asynchronous at the pin and enters a two-flop synchronizer, then a registered tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.control_ack", "u_cdc.control_needed", "u_cdc.control_request", "u_cdc.flush_request", "u_cdc.status_ack", "u_cdc.status_request", "u_cdc.u_flush_sync.q"]
reason = "request, acknowledge, control-needed and flush levels of the two four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.control_bus"]
to = ["u_cdc.enable_held", "u_cdc.filter_held", "u_cdc.lookup_held"]
reason = "control bus held stable while the request is high, captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ctus_bus", "u_cdc.inserts_bus", "u_cdc.flats_bus", "u_cdc.requests_bus", "u_cdc.verified_bus", "u_cdc.matches_bus", "u_cdc.err_bus", "u_cdc.busy_bus", "u_cdc.ready_bus"]
reason = "status snapshot held stable from capture until the next request, copied when the synchronized acknowledge rises"

# Structure
[[allow]]
what = "constant_output"
names = ["req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "mat_data[41]", "mat_data[42]", "mat_data[43]", "mat_data[44]", "mat_data[45]", "mat_data[46]", "mat_data[47]", "mat_data[48]", "mat_data[49]", "mat_data[50]", "mat_data[51]", "mat_data[52]", "mat_data[53]", "mat_data[54]", "mat_data[55]", "mat_data[56]", "mat_data[57]", "mat_data[58]", "mat_data[59]", "mat_data[60]", "mat_data[61]", "mat_data[62]", "mat_data[63]"]
reason = "the request's bits 31:25 and the match entry's bits 63:41 are defined as 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "rsp_data[55]", "rsp_data[56]", "rsp_data[57]", "rsp_data[58]", "rsp_data[59]", "rsp_data[60]", "rsp_data[61]", "rsp_data[62]", "rsp_data[63]"]
reason = "a transfer is taken on htrans[1] alone, CTRL and ERR use write bits 5:0 only, and response bits 63:55 are ignored"

# The RTL's names of the extension's compare array flatten its two inner
# indices (equal[1][15]), and synthesis keeps all three (equal[1][3][3]), so
# these 48 registers find no partner. The check excuses the registers one
# stage behind them, but reads present, which takes its next value from those,
# as differing, so present is listed too, as the closure record explains.
[[retimed]]
registers = ["u_extend.equal*", "u_extend.present*"]
reason = "synthesis names the bits of the extension's equal array by three indices where the RTL's names flatten the inner two, so they find no partner, and present is judged through the registers behind them; the placed netlist is proved equal to the RTL by the equivalence check"
