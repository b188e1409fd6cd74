# Placed-design checks: constraints that match nothing, unconstrained
# endpoints, macro legality and supply connections

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_place.odb
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
set sdc $::env(SDC_FILE)
sta::with_output_to_variable sdc_log { read_sdc $sdc }
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend failures "$sdc: $line"
    }
}

# Unconstrained endpoints and clocking gaps
sta::with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_log
foreach line [split $setup_log "\n"] {
    if {[regexp {^(?:Warning: |\[WARNING STA-[0-9]+\] )(There (?:is|are) .*)$} $line -> message]} {
        lappend failures "check_setup: $message"
    }
}

# Macro legality
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
if {![llength $macros]} {
    lappend failures "the design has no macros"
}

# Supply connections
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# The grid is checked as drawn, since cells are not yet legalized onto the
# rails. The check reads wire resistance, and the kit gives M8 and M9 none.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(BUILD_DIR)/grid_$net.rpt} message]} {
        lappend failures "power grid $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "flow checks ([file tail $sdc]): FAIL, [llength $failures] problems"
    exit 1
}
puts "flow checks ([file tail $sdc]): PASS"
