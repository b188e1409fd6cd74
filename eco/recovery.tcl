# Leakage recovery: Vt swaps on the closed, routed database

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_db $::env(RECOVERY_START)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
set out $::env(RECOVERY_DIR)

read_routed_parasitics $out/start.spef
puts "before recovery"
source $::env(FLOW_DIR)/timing_summary.tcl
report_power -corner slow

# Worst setup slack of a pin over both modes
proc pin_slack {pin} {
    set worst inf
    foreach mode {func shift} {
        set_mode $mode
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    set_mode func
    return $worst
}

# Candidates
# Clock buffers, inverters and gates keep their flavour, because a slower
# clock cell moves the port registers' arrival. Tap and fill cells have no
# timing, and the register files no flavour.
set slower {SL L L R}
proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} { return "" }
    return $stem[dict get $::slower $flavour]
}

# dont_touch cells keep the flavour that they were given: spare gates,
# whose open outputs would rank first, and the cells that the flow fixed.
set fixed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} { dict set fixed_cells [$inst getName] 1 }
}

proc candidates {} {
    set found {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $master]} continue
        if {[dict exists $::fixed_cells [get_full_name $inst]]} continue
        set next [slower_master $master]
        if {$next eq ""} continue
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        if {![llength $outputs]} continue
        if {1 in [lmap pin $outputs { sta::is_clock $pin }]} continue
        lappend found [list $inst $next $outputs]
    }
    return $found
}

# Scene names of both modes, and the worst slack over them in ps
proc scene_names {} { lmap scene [sta::scenes] { $scene name } }

proc worst {side} {
    set worst inf
    foreach end [find_timing_paths -path_delay $side -scenes [scene_names] -group_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    return $worst
}

proc cells_on_paths {guard} {
    set found {}
    set ends [find_timing_paths -path_delay max -scenes [scene_names] -slack_max $guard -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
        foreach point [get_property $end points] {
            dict set found [get_full_name [[get_property $point pin] instance]] 1
        }
    }
    return [dict keys $found]
}

proc clock_latencies {} {
    set latency {}
    foreach clock {clk hclk} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict for {pin time} $pins { dict set latency "$corner [get_full_name $pin]" $time }
        }
    }
    return $latency
}

set start_setup [worst max]
set start_hold [worst min]
set start_slew [sta::max_slew_violation_count]
set start_capacitance [sta::max_capacitance_violation_count]
set start_latency [clock_latencies]

set candidate_file [open $out/candidates.txt w]
foreach candidate [candidates] {
    puts $candidate_file "[get_full_name [lindex $candidate 0]] [get_property [lindex $candidate 0] ref_name]"
}
close $candidate_file

# Passes
# Each pass takes every candidate one flavour slower whose own worst slack
# leaves room for the step, most slack first. Paths that then fall below the
# guard give back this pass's cells on them, until none does, so a cell can
# go from SLVT to RVT over two passes. A cell given back is not tried again.
set swap_room 60.0
set held {}
set setup_guard [expr {min(20.0, $start_setup)}]
set swap_file [open $out/swaps.txt w]
for {set pass 1} {$pass <= 4} {incr pass} {
    set ranked {}
    foreach candidate [candidates] {
        lassign $candidate inst next outputs
        if {[dict exists $held [get_full_name $inst]]} continue
        set slack inf
        foreach pin $outputs { set slack [expr {min($slack, [pin_slack $pin])}] }
        if {$slack >= $swap_room} { lappend ranked [list $slack $inst $next] }
    }
    set swapped {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry slack inst next
        set name [get_full_name $inst]
        dict set swapped $name [list $inst [get_property $inst ref_name] $next]
        replace_cell $inst $next
    }
    set taken [dict size $swapped]

    set returned 0
    while {[worst max] < $setup_guard} {
        set back 0
        foreach name [cells_on_paths $setup_guard] {
            if {![dict exists $swapped $name]} continue
            lassign [dict get $swapped $name] inst old next
            replace_cell $inst $old
            dict unset swapped $name
            dict set held $name 1
            incr back
        }
        if {!$back} break
        incr returned $back
    }

    # A path can also slow through the load of a swapped cell beside it. A
    # pass that leaves setup under the guard with no swapped cell on the
    # failing paths is taken back whole.
    if {[worst max] < $setup_guard} {
        dict for {name swap} $swapped {
            lassign $swap inst old next
            replace_cell $inst $old
            dict set held $name 1
        }
        incr returned [dict size $swapped]
        set swapped {}
    }
    dict for {name swap} $swapped {
        puts $swap_file "$pass $name [lindex $swap 1] [lindex $swap 2]"
    }
    puts [format "pass %d: %d cells taken, %d given back, setup worst %.1f ps" $pass $taken $returned [worst max]]
    if {![dict size $swapped]} break
}
close $swap_file

# Checks
# Setup keeps its guard, and hold, slew and load limits are no worse than
# at the start. No clock pin may move by more than 1 ps, since no clock
# cell was swapped and a flop's clock pin load hardly changes with its flavour.
set failed 0
set end_setup [worst max]
set end_hold [worst min]
if {$end_setup < $setup_guard} {
    puts [format "FAIL setup worst %.1f ps, under the %.1f ps guard" $end_setup $setup_guard]
    set failed 1
}
if {$end_hold < min(0.0, $start_hold)} {
    puts [format "FAIL hold worst %.1f ps" $end_hold]
    set failed 1
}
foreach {check start now} [list slew $start_slew [sta::max_slew_violation_count] capacitance $start_capacitance [sta::max_capacitance_violation_count]] {
    if {$now > $start} {
        puts "FAIL $check misses rose from $start to $now"
        set failed 1
    }
}
set moved 0.0
dict for {key time} [clock_latencies] {
    set moved [expr {max($moved, abs($time - [dict get $start_latency $key]))}]
}
puts [format "clock pins moved at most %.3f ps" $moved]
if {$moved > 1.0} {
    puts "FAIL a clock pin moved"
    set failed 1
}

puts "after recovery"
source $::env(FLOW_DIR)/timing_summary.tcl
report_power -corner slow
if {$failed} { exit 1 }

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
