# Static drop of this grade's power grid on a placed or routed database, by
# the layout tool's own analysis at the slow corner with the supply fed over
# the M9 straps. The database's grid is taken up and built again from
# flow/pdn.tcl, so a grid setting can be judged without a new layout.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(GRID_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

pdngen -ripup
set script [open $::env(FLOW_DIR)/pdn.tcl]
foreach line [split [read $script] "\n"] {
    if {![regexp {^(read_db|write_db|source) } $line]} {
        append grid $line "\n"
    }
}
close $script
eval $grid

estimate_parasitics -placement
report_power -corner slow
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS
}
