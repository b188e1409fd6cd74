# The ten worst endpoints of one check in mode func, as the sign-off run's
# endpoint table ranks them, with their paths timed on its extracted wires
# at the one corner loaded, as sign-off loads it

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
set corner [lindex $corner_names 0]
set tag [dict get $corner_tags $corner]
read_spef $::env(PATHS_SIGNOFF_DIR)/parasitics/$tag.spef
set side $::env(PATHS_CHECK)

source $::env(FLOW_DIR)/path_table.tcl

# Endpoints as sign-off ranks them
set ranked {}
set file [open $::env(PATHS_SIGNOFF_DIR)/timing/func/$tag/sta.tsv]
while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
        lappend ranked [list [lindex $fields 4] [lindex $fields 5]]
    }
}
close $file
set ranked [lrange [lsort -real -index 0 $ranked] 0 9]
if {[llength $ranked] < 10} {
    error "the sign-off endpoint table holds [llength $ranked] endpoints of $side"
}

set report [open $::env(PATHS_REPORT) w]
puts $report "[expr {$side eq "max" ? "Setup" : "Hold"}], mode func, corner $tag"
puts $report [format "%-40s %-40s %-16s %5s %7s %8s %8s %6s %6s" start end unit depth buffers sign-off here wire cell]
foreach entry $ranked {
    lassign $entry slack name
    set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    set paths [find_timing_paths -path_delay $side -scenes $corner -to $endpoint -group_path_count 1]
    puts $report [path_row [lindex $paths 0] $side $slack]
}
close $report
