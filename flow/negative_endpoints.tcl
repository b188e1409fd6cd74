# Every setup endpoint of mode func that misses at the slow corner, on the
# extracted wires of a routed database, with its path's unit, depth, buffers
# and wire share, and a count by unit

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/path_table.tcl
set corner [lindex $corner_names 0]
read_routed_parasitics $::env(PATHS_REPORT).spef

set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]

set report [open $::env(PATHS_REPORT) w]
puts $report "Setup misses, mode func, corner [dict get $corner_tags $corner], SDC $::env(FUNC_SDC)"
puts $report [format "%-40s %-40s %-16s %5s %7s %8s %8s %6s %6s" start end unit depth buffers slack here wire cell]
set by_unit {}
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set row [path_row $path max [expr {$slack / 1000.0}]]
    puts $report $row
    lassign [regexp -inline {^\S+\s+\S+\s+(.+?)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+\S+\s+(\S+)%} $row] -> unit depth buffers wire
    dict lappend by_unit $unit [list $slack $depth $buffers]
}

# By unit
puts $report ""
puts $report [format "%-18s %6s %9s %10s %10s %12s" unit misses worst "mean depth" "most deep" "with buffers"]
set total 0
dict for {unit entries} $by_unit {
    set count [llength $entries]
    incr total $count
    set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 0}]]
    set depths [lmap entry $entries {lindex $entry 1}]
    set buffered [llength [lsearch -all -not -exact [lmap entry $entries {lindex $entry 2}] 0]]
    puts $report [format "%-18s %6d %9.1f %10.1f %10d %12d" $unit $count $worst \
        [expr {double([tcl::mathop::+ {*}$depths]) / $count}] [tcl::mathfunc::max {*}$depths] $buffered]
}
puts $report "setup misses: $total"
close $report
puts "setup misses: $total"
