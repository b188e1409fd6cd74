# hme scan shift mode, 200 MHz on both clocks (ps, fF)

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port loads
# In shift mode every port sees the tester's 10 fF, the south ports too.
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set tester_budget [expr {0.4 * 5000}]

# Core ports on clk
set core_inputs [get_ports {win_valid win_first win_data[*] ins_ready req_ready rsp_valid rsp_data[*] mat_ready}]
set core_outputs [get_ports {win_ready ins_valid ins_data[*] req_valid req_data[*] rsp_ready mat_valid mat_data[*]}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max $tester_budget $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max $tester_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports, eight chains on clk and the last on hclk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $tester_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$fabric_outside -max $tester_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -max $tester_budget [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max $tester_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$fabric_outside -max $tester_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# Core reset
# rst_n is asynchronous to clk and only enters the two-flop synchronizer, so
# it is bounded to one core period instead of timed against a clock edge.
# The arrival at 40% of the period covers the tester budget for every port.
set_input_delay {*}$core_outside -max $tester_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles whatever arrives, so the input has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing goes through a synchronizer
# or a held bus, so a path is bounded to one period of its destination clock.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold across asynchronous clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
