# Load check of the hand-off views at one corner

set kit $::env(PLATFORM_DIR)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Views, and the kit's buffers for the SDC's port drivers
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$::env(VIEW_NAME).lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(VIEW_LIB)

# One-instance netlist
# Every signal pin of the abstract becomes a port of the same name and
# width, so a pin that the timing view lacks stops the link.
set master [[ord::get_db] findMaster hme]
if {$master eq "NULL"} {
    fail "the abstract has no macro hme"
    exit 1
}
set widths [dict create]
set directions [dict create]
set lef_pins {}
foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} continue
    set name [$terminal getName]
    lappend lef_pins $name
    set base $name
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    dict set directions $base [string tolower [$terminal getIoType]]
    if {![dict exists $widths $base] || [dict get $widths $base] < $index + 1} {
        dict set widths $base [expr {$index + 1}]
    }
}
set netlist $views/view_check_$corner.v
set file [open $netlist w]
puts $file "module hme_view ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $file "  [dict get $directions $base] $range$base;"
}
puts $file "  hme u_hme ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design hme_view

set view_pins [lmap pin [get_pins u_hme/*] {string range [get_full_name $pin] 6 end}]
foreach name $lef_pins {
    if {$name ni $view_pins} {
        fail "pin $name of the abstract is missing from the timing view"
    }
}
foreach name $view_pins {
    if {$name ni $lef_pins} {
        fail "pin $name of the timing view is missing from the abstract"
    }
}

# Constraints
read_sdc $::env(VIEW_SDC)
foreach clock {clk hclk} {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "the SDC defines no clock $clock"
    }
}

# Timed paths
# Each data port must start or end a setup path through the view's arcs, and
# a hold path unless the SDC sets its hold false. Ports that the design
# leaves constant or unread, and ports held by case analysis, have none.
set no_arc [split [string trim [read [set file [open $::env(VIEW_NO_ARC)]]]] "\n"]
close $file
set no_hold {}
foreach line [split [read [set file [open $::env(VIEW_SDC)]]] "\n"] {
    if {[regexp {^set_false_path -hold -from \[get_ports \{(.*)\}\]} $line -> names]} {
        lappend no_hold {*}$names
    }
}
close $file
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set timed 0
set exempt 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {$name in $no_arc || [sta::pin_sim_logic_value [get_pins u_hme/$name]] in {0 1}} {
        incr exempt
        continue
    }
    foreach side {max min} {
        if {$side eq "min" && $name in $no_hold} continue
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side]
        }
        set constrained [lmap path $paths {expr {[$path is_unconstrained] ? [continue] : $path}}]
        if {![llength $constrained]} {
            fail "port $name has no [expr {$side eq "max" ? "setup" : "hold"}] path"
        }
    }
    incr timed
}

# Slack
# The block met every port budget, so a view that misses one misstates the
# block, or the SDC misstates the budget.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst slack: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < 0} {
    fail "a port misses its budget on the view"
}
puts "view check $corner: [llength $lef_pins] pins, $timed timed, $exempt without arcs, $failures failures"
exit [expr {$failures > 0}]
