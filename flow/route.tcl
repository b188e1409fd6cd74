# Detailed route

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/9_groute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report $::env(BUILD_DIR)/10_route_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Violations left by the router
# The router can leave a short where a net leaves a register file's corner
# pin beside the macro's own VSS shape, and its later rounds only move the
# fault around. Such a net is routed again on its own, with every other wire
# in place, and the stage stops if anything is still left.
proc faulty_nets {report} {
    set names {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS} && $name ni $names} {
                lappend names $name
            }
        }
    }
    close $file
    return $names
}

set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
    set names [faulty_nets $report]
    if {[llength $names] == 0} {
        break
    }
    puts "route again, round $round: $names"
    foreach name $names {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

set file [open $report]
set faults [regexp -all {violation type:} [read $file]]
close $file
if {$faults > 0} {
    puts "FAIL the router left $faults violations, listed in $report"
    exit 1
}
puts "route: no violations left"

write_db $::env(BUILD_DIR)/10_route.odb
