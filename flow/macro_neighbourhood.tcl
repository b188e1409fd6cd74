# Standard cells near one macro and the power that they draw, by kind, for
# judging what raises the static drop at that macro. Power is the layout
# tool's own estimate at the typical corner with its default activity and
# wires estimated from placement, so it ranks the cells and compares two
# layouts; it is not sign-off's figure with the workload. The hold buffers
# nearby are listed with the pins that they drive.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(NEIGHBOURHOOD_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro [$block findInst $::env(NEIGHBOURHOOD_MACRO)]
if {$macro eq "NULL"} {
    error "no instance $::env(NEIGHBOURHOOD_MACRO)"
}
set box [$macro getBBox]
set macro_box [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
set rings {5 10 20}
set kinds {hold clock spare other}

# Hold buffers are named hold* by the repair, tree cells clkbuf*, clkload* or
# clknet*, and spare cells spare_*.
proc cell_kind {name} {
    if {[string match spare_* $name]} { return spare }
    if {[string match hold* $name]} { return hold }
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match clknet* $name]} { return clock }
    return other
}

foreach ring $rings {
    foreach kind $kinds {
        dict set count $ring $kind 0
        dict set power $ring $kind 0.0
    }
}
set corner [sta::cmd_corner]
set hold_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2.0 / $dbu}]
    lassign $macro_box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    set distance [expr {max($dx, $dy)}]
    if {$distance > [lindex $rings end]} continue
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} {
        error "the timer has no instance [$inst getName]"
    }
    set total [lindex [sta::instance_power $sta_inst $corner] 3]
    set kind [cell_kind [$inst getName]]
    if {$kind eq "hold"} {
        set sinks {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend sinks "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
                }
            }
        }
        lappend hold_rows [format "%-12s %7.2f %7.2f %5.1f %8.2f  %s" [$inst getName] $x $y $distance [expr {$total * 1e6}] [join $sinks " "]]
    }
    foreach ring $rings {
        if {$distance <= $ring} {
            dict set count $ring $kind [expr {[dict get $count $ring $kind] + 1}]
            dict set power $ring $kind [expr {[dict get $power $ring $kind] + $total}]
        }
    }
}

puts "neighbourhood of $::env(NEIGHBOURHOOD_MACRO) in $::env(NEIGHBOURHOOD_DB)"
puts [format "%-10s %-8s %8s %12s" within kind cells "power (uW)"]
foreach ring $rings {
    set sum 0.0
    foreach kind $kinds {
        set watts [dict get $power $ring $kind]
        set sum [expr {$sum + $watts}]
        puts [format "%-10s %-8s %8d %12.1f" "$ring um" $kind [dict get $count $ring $kind] [expr {$watts * 1e6}]]
    }
    puts [format "%-10s %-8s %8s %12.1f" "$ring um" all "" [expr {$sum * 1e6}]]
}
puts "hold buffers within [lindex $rings end] um: name, x and y (um), distance (um), power (uW), pins driven"
foreach row [lsort $hold_rows] {
    puts $row
}
