# Clock insertion delay, skew and port-register arrival at both corners

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT)} {
    source $::env(FLOW_DIR)/parasitics.tcl
    read_routed_parasitics $::env(CLOCK_REPORT).spef
} else {
    estimate_parasitics -placement
}

# Register latencies
# The helper that the SDC sources gives each register's latency as the mean
# of its early and late arrival, which is what the port budgets count from.
set limits $port_register_limits
set report [open $::env(CLOCK_REPORT) w]
set failed 0
foreach {clock limit} $limits {
    set found [::clock_arrival::sinks $clock]
    puts $report "$clock"
    puts $report [format "  %-8s %8s %8s %8s %8s %8s" corner sinks min mean max skew]
    foreach corner $corner_names {
        set times [dict values [dict get $found $corner]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set means $clock $corner $mean
        puts $report [format "  %-8s %8d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    dict set latency $clock $found
}

# Clock gates
# Slew at each gate's output and at the clock pins that it drives, at every
# corner loaded. Sign-off holds clock pins to 60 ps at the typical corner,
# and nothing buffers a gate's output, so the gate's drive alone must hold
# it.
set clock_slew_limit 60.0
proc worst_slew {pins corner} {
    set worst 0.0
    foreach pin $pins {
        sta::redirect_string_begin
        report_slews -scenes $corner $pin
        set text [sta::redirect_string_end]
        foreach {- high} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
            set worst [expr {max($worst, $high)}]
        }
    }
    return $worst
}
set gates {}
foreach inst [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set kind [expr {[string match *u_icg [get_full_name $inst]] ? "rtl" : "inserted"}]
    set slews [lmap corner $corner_names {worst_slew [concat $output $loads] $corner}]
    lappend gates [list [get_full_name $inst] [get_property $inst ref_name] $kind [llength $loads] {*}$slews]
}
puts $report ""
puts $report "clock gates: worst slew at the output and its loads (limit: $clock_slew_limit ps at typical)"
puts $report [format "  %-10s %6s %6s [join [lmap corner $corner_names {format %10s $corner}]]" kind gates loads]
set slew_failed 0
foreach kind {rtl inserted} {
    set group [lsearch -all -inline -index 2 $gates $kind]
    if {![llength $group]} {
        continue
    }
    set loads [tcl::mathop::+ {*}[lmap gate $group {lindex $gate 3}]]
    set worst {}
    for {set index 0} {$index < [llength $corner_names]} {incr index} {
        lappend worst [tcl::mathfunc::max {*}[lmap gate $group {lindex $gate [expr {4 + $index}]}]]
    }
    puts $report [format "  %-10s %6d %6d [join [lmap value $worst {format %10.1f $value}]]" $kind [llength $group] $loads]
}
set typical [lsearch $corner_names typical]
if {$typical >= 0} {
    foreach gate [lsort -real -decreasing -index [expr {4 + $typical}] $gates] {
        if {[lindex $gate [expr {4 + $typical}]] <= $clock_slew_limit} {
            break
        }
        puts $report [format "    %8.1f  %s (%s, %d loads)" [lindex $gate [expr {4 + $typical}]] [lindex $gate 0] [lindex $gate 1] [lindex $gate 3]]
        incr slew_failed
    }
}
if {$slew_failed} {
    incr failed
}

# Port registers
# Registers that a port reaches, or that reach a port, through logic alone.
# Scan ports are left out because scan_en holds them off in this mode.
set port_registers {}
set offsets {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || $name in {clk hclk}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_full_name [$pin instance]]
        dict lappend port_registers $inst $name
    }
}

puts $report ""
puts $report "port registers against the mean (limit: 5% of the period)"
puts $report [format "  %-6s %-8s %8s %10s %10s %8s" clock corner count early late limit]
foreach {clock limit} $limits {
    foreach corner $corner_names {
        set mean [dict get $means $clock $corner]
        set count 0
        set early 0.0
        set late 0.0
        set worst ""
        dict for {pin time} [dict get $latency $clock $corner] {
            set inst [get_full_name [$pin instance]]
            if {![dict exists $port_registers $inst]} {
                continue
            }
            incr count
            set offset [expr {$time - $mean}]
            dict set offsets $clock $inst $corner $offset
            if {$offset < $early} {
                set early $offset
            }
            if {$offset > $late} {
                set late $offset
            }
            if {abs($offset) > $limit} {
                lappend worst [list $offset $inst [lindex [dict get $port_registers $inst] 0]]
            }
        }
        puts $report [format "  %-6s %-8s %8d %10.1f %10.1f %8.1f" $clock $corner $count $early $late $limit]
        foreach item [lrange [lsort -real -decreasing -index 0 [lmap item $worst {lreplace $item 0 0 [expr {abs([lindex $item 0])}]}]] 0 9] {
            puts $report [format "    %8.1f  %s  (%s)" {*}$item]
        }
        if {[llength $worst]} {
            incr failed
        }
    }
}

# Every port register, with its first port
puts $report ""
puts $report "  [format %-6s clock] [join [lmap corner $corner_names {format %10s $corner}]]  register (port)"
foreach clock [dict keys $limits] {
    foreach inst [lsort -dictionary [dict keys [dict get $offsets $clock]]] {
        set times [dict get $offsets $clock $inst]
        puts $report "  [format %-6s $clock] [join [lmap corner $corner_names {format %10.1f [dict get $times $corner]}]]  $inst ([lindex [dict get $port_registers $inst] 0])"
    }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report ""
puts $report "clock report: $verdict"
close $report
puts "clock report: $verdict"
