# Detailed route

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/9_groute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $::env(BUILD_DIR)/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(BUILD_DIR)/10_route.odb
