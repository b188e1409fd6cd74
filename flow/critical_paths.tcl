# Ten worst setup endpoints at the slow corner and ten worst hold endpoints
# at the fast corner in mode func, on the sign-off run's own extracted wires

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
read_spef -corner slow $::env(PATHS_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(PATHS_SPEF_DIR)/FF.spef

set units {
    u_win "window input" u_seq sequencer g_row "row hash" u_col "column hash"
    u_ins insert u_lookup "lookup and verify" u_extend extension u_regs registers
    u_cdc crossing u_rhbuf "row-hash buffer" u_colst "column state" u_cand "candidate bank"
}
proc unit_of {name} {
    foreach {prefix unit} $::units {
        if {[string match "${prefix}*" $name]} { return $unit }
    }
    return port
}

# Cell delay is counted on each driver pin and wire delay on each load pin,
# from the launching register's clock pin to the endpoint. Depth counts the
# cells behind the launching register, and buffers those of them that are
# buffers.
proc path_row {path side} {
    set cell 0.0
    set wire 0.0
    set depth 0
    set buffers 0
    set first [lindex [$path points] 0]
    set clock_pin [get_pins -of_objects [get_cells -of_objects [$first pin]] -filter "is_clock"]
    set previous ""
    if {[llength $clock_pin]} {
        set previous [sta::time_ui_sta [get_property $clock_pin arrival_${side}_rise]]
        set depth -1
    }
    foreach point [$path points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[$pin is_driver]} {
                set cell [expr {$cell + $step}]
                incr depth
                if {[string match "BUF*" [get_property [get_cells -of_objects $pin] ref_name]]} {
                    incr buffers
                }
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous $arrival
    }
    set start [get_full_name [get_cells -of_objects [$first pin]]]
    set end [get_full_name [$path endpoint]]
    set total [expr {$cell + $wire}]
    format "%-40s %-40s %-16s %5d %7d %8.1f %5.0f%% %5.0f%%" $start $end [unit_of $end] $depth $buffers \
        [sta::time_sta_ui [$path slack]] [expr {100 * $wire / $total}] [expr {100 * $cell / $total}]
}

set report [open $::env(PATHS_REPORT) w]
foreach {title side scene} {
    "Setup, slow corner" max slow
    "Hold, fast corner" min fast
} {
    puts $report $title
    puts $report [format "%-40s %-40s %-16s %5s %7s %8s %6s %6s" start end unit depth buffers slack wire cell]
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]]
    foreach entry [lrange $ranked 0 9] {
        puts $report [path_row [lindex $entry 1] $side]
    }
    puts $report ""
}
close $report
