# Scan flop swap: every DFFHQN becomes the SDFH of the same drive and Vt

source $::env(FLOW_DIR)/settings.tcl
set kit $::env(PLATFORM_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "no net $scan_enable_port to drive the scan enables"
}

# ASAP7 scan_replace fails, and swapMaster needs equal pin counts, so each
# flop is rebuilt under its own name with the SDFH of the same drive and Vt.
# SDFH has only QN, like DFFHQN, so D, CLK and QN keep their nets.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flop vt
    set scan_master [$db findMaster [dict get $scan_flop_map $flop]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # SI is looped to the flop's own QN until the chains are stitched after
    # placement, so no tie net pulls the flops together.
    [$scan_inst findITerm SI] connect [dict get $nets QN]
}
puts "scan flops swapped: [llength $flops]"

set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        puts "flop without a scan twin: [$inst getName] [[$inst getMaster] getName]"
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    error "$plain_flops flops have no scan twin"
}

# Clock gates
# Every gate's test enable joins scan_en, so that in shift each register is
# clocked. The RTL's gates come with it there; gates that synthesis inserts
# at register enables come with it tied low.
set joined_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr joined_gates
    }
}
puts "clock gates joined to $scan_enable_port: $joined_gates"

set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set tallest_macro [expr {max($tallest_macro, double([$master getHeight]) / $micron)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $::env(BUILD_DIR)/2_scan_area.txt w]
puts $report "cell_area $cell_area"
puts $report "macro_area $macro_area"
puts $report "tallest_macro $tallest_macro"
close $report
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

write_db $::env(BUILD_DIR)/2_scan.odb
