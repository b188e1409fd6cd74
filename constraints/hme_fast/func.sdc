# hme_fast functional mode, clk at 1.2 GHz (ps, fF)

# Clocks
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test mode off
# Scan shift is timed in its own mode, so here scan_en is held low and the
# scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port loads
set_load 4 [get_ports {win_ready ins_valid ins_data[*] req_valid req_data[*] rsp_ready}]
set_load 10 [get_ports {mat_valid mat_data[*]}]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_load 10 [get_ports {scan_out[*]}]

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

# Hash-table manager interfaces on clk
set south_inputs [get_ports {win_valid win_first win_data[*] ins_ready req_ready rsp_valid rsp_data[*]}]
set south_outputs [get_ports {win_ready ins_valid ins_data[*] req_valid req_data[*] rsp_ready}]
set_input_delay {*}$core_outside -max 356 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 356 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Match stream on clk
set_input_delay {*}$core_outside -max 444 [get_ports mat_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mat_ready]
set_output_delay {*}$core_outside -max 444 [get_ports {mat_valid mat_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {mat_valid mat_data[*]}]

# AHB-Lite on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports, eight chains on clk and the last on hclk
set_input_delay {*}$core_outside -max [expr {0.4 * 833}] [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fabric_outside -max [expr {0.4 * 2000}] -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -max [expr {0.4 * 2000}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside -max [expr {0.4 * 833}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fabric_outside -max [expr {0.4 * 2000}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# Core reset
# rst_n is asynchronous to clk and only enters the two-flop synchronizer, so
# it is bounded to one core period instead of timed against a clock edge.
# The zero arrival on clk only gives the bound a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer settles whatever arrives, so the input has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing goes through a synchronizer
# or a held bus, so a path is bounded to one period of its destination clock.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold across asynchronous clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same bound from the fabric side, one core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning, and the bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
