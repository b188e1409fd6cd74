# clk trunk and clock trees

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/6_place.odb
source $::env(FLOW_DIR)/modes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Port buffers and electrical repair
# scan_en is held by case analysis, so buffer_ports passes it by. Its own
# tree from the scan stitching already starts at the port.
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Clock trunk
# Buffers stand evenly along a straight line from the clk pin to the centre,
# and the last one drives the root net that the tree is built on.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set trunk_stages 4
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set port_net [$clock_port getNet]

set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}

set trunk_nets [list $port_net]
set input_net $port_net
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set fraction [expr {($stage + 0.5) / $trunk_stages}]
    set x [expr {round([$core xMin] + $fraction * ($centre_x - [$core xMin]))}]
    set y [expr {round($pin_y + $fraction * ($centre_y - $pin_y))}]
    set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    if {$stage == $trunk_stages - 1} {
        set output_net $root_net
    } else {
        set output_net [odb::dbNet_create $block clk_trunk_$stage]
        $output_net setSigType CLOCK
        lappend trunk_nets $output_net
    }
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
}
global_connect
detailed_placement

# Double width and spacing on the trunk, which carries every clk edge
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set_dont_touch [get_cells clk_trunk_buffer_$stage]
}
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}

# One tree
# The tree builder starts below the dont_touch trunk at clk_root and takes
# every gated branch into the same run, so gate and branch delays are
# balanced against the free registers. hclk gets its own small tree. Clock
# wires are estimated on M5, where the tree's long runs go, because the
# platform's default clock resistance is M1's.
set_wire_rc -clock -layer M5
if {![info exists clock_tree_buffers]} {
    set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}
set spares [expr {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""}]
if {$spares} {
    source $::env(FLOW_DIR)/spare_clocks.tcl
    set detached [detach_spare_flops]
}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_tree_buffers
if {$spares} {
    attach_spare_flops $detached
}
detailed_placement

estimate_parasitics -placement
foreach scene {slow fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1
}

write_db $::env(BUILD_DIR)/7_cts.odb
