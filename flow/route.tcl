# Detailed route

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/9_groute.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Register-file pin edges
# The pins are 24 nm squares on M4 at the macro's edge, and the macro's own
# supply stripes on M4 start 48 nm inside it. A via dropped onto a pin from
# the M5 track just inside the edge puts its M4 enclosure within spacing of
# those stripes, which the router then cannot clear. An M5 obstruction 60 nm
# wide along each pin edge keeps that track free during the route, so every
# pin is left on M4 toward the channel. The obstructions are removed again
# before the database is written.
set block [ord::get_db_block]
set m5 [[$block getTech] findLayer M5]
set obstructions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin_x [[$iterm getBBox] xMin]
            break
        }
    }
    if {$pin_x == [$box xMin]} {
        set x1 [$box xMin]
        set x2 [expr {$x1 + 60}]
    } else {
        set x2 [$box xMax]
        set x1 [expr {$x2 - 60}]
    }
    lappend obstructions [odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]]
}
puts "route: M5 kept free along [llength $obstructions] register-file pin edges"

set report $::env(BUILD_DIR)/10_route_drc.rpt
detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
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
