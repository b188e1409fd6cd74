# Worst setup and hold path through each output of a metal patch's cells, in
# mode func at the one corner loaded, on the sign-off run's extracted wires

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
set corner [lindex $corner_names 0]
set tag [dict get $corner_tags $corner]
read_spef $::env(PATHS_SIGNOFF_DIR)/parasitics/$tag.spef

set report [open $::env(PATHS_REPORT) w]
puts $report "Patch paths, mode func, corner $tag (ps)"
puts $report [format "%-22s %-6s %-44s %-44s %9s" through check start end slack]
set file [open $::env(PATHS_CELLS)]
set checked 0
foreach line [split [read $file] "\n"] {
    set name [lindex [regexp -all -inline {\S+} $line] 0]
    if {![string match spare_* $name]} continue
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through $pin -group_path_count 1] 0]
            if {$path eq ""} {
                error "no timed $side path through [get_full_name $pin]"
            }
            puts $report [format "%-22s %-6s %-44s %-44s %9.1f" [get_full_name $pin] \
                [expr {$side eq "max" ? "setup" : "hold"}] \
                [get_property [get_property $path startpoint] full_name] \
                [get_property [get_property $path endpoint] full_name] [get_property $path slack]]
            incr checked
        }
    }
}
close $file
close $report
if {!$checked} {
    error "no patch cell in $::env(PATHS_CELLS)"
}
