# Unit, depth, buffers and wire share of a timing path

set units {
    u_win "window input" u_seq sequencer g_row "row hash" u_col "column hash"
    u_ins insert u_lookup "lookup and verify" u_extend extension u_regs registers
    u_cdc crossing u_rhbuf "row-hash buffer" u_colst "column state" u_cand "candidate bank"
}
proc unit_of {name} {
    foreach {prefix unit} $::units {
        if {[string match "${prefix}*" $name]} {
            return $unit
        }
    }
    return port
}

# Cell delay is counted on each driver pin and wire delay on each load pin,
# from the launching register's clock pin, or the input port, to the
# endpoint. Depth counts the cells behind the launching register, and
# buffers those of them that are buffers.
proc path_row {path side signoff_slack} {
    set cell 0.0
    set wire 0.0
    set depth 0
    set buffers 0
    set first [lindex [$path points] 0]
    set start [get_full_name [$first pin]]
    set previous ""
    if {![get_property [$first pin] is_port]} {
        set start_cell [get_cells -of_objects [$first pin]]
        set start [get_full_name $start_cell]
        set clock_pin [get_pins -of_objects $start_cell -filter "is_clock"]
        set previous [sta::time_ui_sta [get_property $clock_pin arrival_${side}_rise]]
        set depth -1
    }
    foreach point [$path points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous ne "" && ![get_property $pin is_port]} {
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
    set end [get_full_name [$path endpoint]]
    set total [expr {$cell + $wire}]
    format "%-40s %-40s %-16s %5d %7d %8.1f %8.1f %5.0f%% %5.0f%%" $start $end [unit_of $end] $depth $buffers \
        [expr {1000 * $signoff_slack}] [sta::time_sta_ui [$path slack]] [expr {100 * $wire / $total}] [expr {100 * $cell / $total}]
}

