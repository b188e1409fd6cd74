# ECO on the routed database

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/10_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_DIR)/parasitics.tcl

read_routed_parasitics $::env(BUILD_DIR)/10_route.spef
puts "before the ECO"
source $::env(FLOW_DIR)/timing_summary.tcl

# Only a routed design that misses gets touched, so a clean route passes
# through unchanged. A register-file input with less hold than its own
# margin counts as a miss.
set_register_file_hold_margin $register_file_eco_margin
set setup_misses [sta::endpoint_violation_count max]
set hold_misses [sta::endpoint_violation_count min]
puts "setup misses $setup_misses, hold misses $hold_misses"
if {$setup_misses || $hold_misses} {
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    detailed_placement
    global_route -end_incremental
}
set_register_file_hold_margin 0

if {$setup_misses || $hold_misses} {
    detailed_route -output_drc $::env(BUILD_DIR)/11_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    read_routed_parasitics $::env(BUILD_DIR)/11_eco.spef
    puts "after the ECO"
    source $::env(FLOW_DIR)/timing_summary.tcl
}

write_db $::env(BUILD_DIR)/11_eco.odb
