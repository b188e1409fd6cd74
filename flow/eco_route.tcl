# Metal-only ECO: route the patch's nets with every other wire held

source $::env(FLOW_DIR)/settings.tcl
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Nets of the patch
set eco_nets {}
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in $::env(ECO_DEF)"
    }
    if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        error "ECO net $name is special or still has wires"
    }
    dict set eco_nets $name $net
}
close $file
puts "ECO nets: [dict size $eco_nets]"

# Hold every other net
# The router moves sound wires of ordinary nets to make way, and FIXED wires
# stall it, so each held net becomes a special net whose shapes the router
# only avoids. Vias go in as via boxes at their own points.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "net [$net getName] has pins and no wires but is not an ECO net"
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held"

# Route
# The patch stays on M2 to M4 so that V4 and everything above stay frozen.
# Antennas are cured with metal alone, because no cell may be added.
set_routing_layers -signal M2-M4
global_route
set drc_report [file rootname $::env(ECO_ROUTED)]_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -bridge_antennas -no_timing -output_drc $drc_report -verbose 1

# Checks
set violations 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts "router violations: $violations"

set open_nets {}
set layers {}
dict for {name net} $eco_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend open_nets $name
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict incr layers [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        } else {
            dict incr layers [[$shape getTechLayer] getName]
        }
    }
}
puts "ECO wire shapes by layer: $layers"
set wiring_faults [check_wiring -verbose]
puts "wiring faults: $wiring_faults, unrouted ECO nets: [llength $open_nets] $open_nets"

# The router leaves M4 to reach a pin above it, so any wire above M4 fails.
set high_layers [lsearch -all -inline -regexp [dict keys $layers] {M[5-9]}]
if {$violations || $wiring_faults || [llength $open_nets] || [llength $high_layers]} {
    error "ECO route failed: $violations violations, $wiring_faults wiring faults, unrouted {$open_nets}, layers above M4 {$high_layers}"
}

write_def $::env(ECO_ROUTED)
