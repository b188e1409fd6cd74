# Global route on M2 to M7, then repair on the routed estimates

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/8_repair.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# A quarter of each layer's capacity is kept back for the detailed router.
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -verbose -congestion_report_file $::env(BUILD_DIR)/9_congestion.rpt
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/timing_summary.tcl

# Repair on the global routes, rerouting only what it touches
global_route -start_incremental
repair_timing -setup -setup_margin 5
set_register_file_hold_margin $register_file_hold_margin
repair_timing -hold -hold_margin 5
set_register_file_hold_margin 0
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/timing_summary.tcl
check_placement

write_db $::env(BUILD_DIR)/9_groute.odb
