# Setup and hold repair behind the tree, both modes at both corners

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/7_cts.odb

# Port budgets now count from the reference register that at_mean_arrival
# picks on the built tree.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Margins in ps. Hold keeps a little in hand for the extracted wires.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_summary.tcl

write_db $::env(BUILD_DIR)/8_repair.odb
