# Scan chains stitched by location, with the scan enable on its own buffer tree

source $::env(FLOW_DIR)/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Clock of a pin
# Walks back from a clock pin through buffers, inverters and clock gates to
# the port that feeds it.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock
set clk_flops {}
set hclk_flops {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $inst
        continue
    }
    if {![string match SDFH* $master]} {
        continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    lassign [centre_of $inst] x y
    set record [list $inst $x $y]
    switch -- $port {
        clk { lappend clk_flops $record }
        hclk { lappend hclk_flops $record }
        default { error "flop [$inst getName] is clocked from '$port', neither clk nor hclk" }
    }
}
puts "scan flops: [llength $clk_flops] on clk, [llength $hclk_flops] on hclk"

# Order within a band
# Each band is walked east along its lower half and back west along its
# upper half, so both ends of a chain lie at the west edge beside the scan
# ports. Inside a half, columns two microns wide alternate in y.
proc band_order {records} {
    set column [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set by_y [lsort -integer -index 2 $records]
    set half [expr {([llength $by_y] + 1) / 2}]
    set order {}
    foreach part [list [lrange $by_y 0 $half-1] [lrange $by_y $half end]] direction {east west} {
        set keyed {}
        foreach record $part {
            lassign $record inst x y
            set index [expr {$x / $column}]
            set rank [expr {$direction eq "east" ? $index : -$index}]
            set lift [expr {$rank % 2 ? -$y : $y}]
            lappend keyed [list $rank $lift $record]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# Chains of equal length
# clk flops are cut into horizontal bands of equal count, one chain each,
# and the hclk flops make the last chain.
set clk_chains 8
set by_y [lsort -integer -index 2 $clk_flops]
set total [llength $by_y]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $clk_chains}]
    lappend chains [band_order [lrange $by_y $start $end-1]]
    set start $end
}
lappend chains [band_order $hclk_flops]

# A chain may not end on the first stage of a synchronizer, whose output
# would then reach a port, so the last flop that is no such stage moves to
# the end of its chain.
proc is_sync_first_stage {inst} {
    string match {*sync*.meta*} [$inst getName]
}
set checked {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position > 0 && [is_sync_first_stage [lindex $chain $position 0]]} {incr position -1} {}
    if {$position != $last} {
        set moved [lindex $chain $position]
        set chain [linsert [lreplace $chain $position $position] end $moved]
    }
    if {[is_sync_first_stage [lindex $chain end 0]]} {
        error "chain [llength $checked] can only end on a synchronizer's first stage"
    }
    lappend checked $chain
}
set chains $checked

# Stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "chain position flop"
set index 0
foreach chain $chains {
    set previous [$block findNet "scan_in\[$index\]"]
    if {$previous eq "NULL"} {
        error "no net scan_in\[$index\]"
    }
    set position 0
    foreach record $chain {
        set inst [lindex $record 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $report "$index $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The tie cell that held the port low gives way to a buffer.
    set out_net [$block findNet "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    $buffer setLocation [[$block getCoreArea] xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
}
close $report
puts "scan chains: [llength $chains], lengths [lmap chain $chains {llength $chain}]"

# Scan enable tree
# Sinks are grouped in chain order, which keeps each group compact, and every
# level drives at most scan_fanout loads from the centre of its group.
set scan_fanout 24
set scan_enable [$block findNet $scan_enable_port]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set root_master [$db findMaster BUFx12f_ASAP7_75t_R]
set sinks {}
foreach chain $chains {
    foreach record $chain {
        lappend sinks [list [[lindex $record 0] findITerm SE] [lindex $record 1] [lindex $record 2]]
    }
}

# Clock gates join the nearest flop's group.
proc nearest {x y records} {
    set best 0
    set distance inf
    set index 0
    foreach record $records {
        set d [expr {abs([lindex $record 1] - $x) + abs([lindex $record 2] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $index
        }
        incr index
    }
    return $best
}
foreach gate $gates {
    lassign [centre_of $gate] x y
    set sinks [linsert $sinks [expr {[nearest $x $y $sinks] + 1}] [list [$gate findITerm SE] $x $y]]
}

set level 0
while {[llength $sinks] > 1} {
    set parents {}
    set groups [expr {([llength $sinks] + $scan_fanout - 1) / $scan_fanout}]
    set master [expr {$groups == 1 ? $root_master : $leaf_master}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $sinks [expr {$group * $scan_fanout}] [expr {($group + 1) * $scan_fanout - 1}]]
        set name "scan_en_tree_${level}_$group"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set x 0
        set y 0
        foreach member $members {
            lassign $member iterm member_x member_y
            $iterm disconnect
            $iterm connect $net
            incr x $member_x
            incr y $member_y
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend parents [list [$buffer findITerm A] $x $y]
    }
    set sinks $parents
    incr level
}
[lindex $sinks 0 0] connect $scan_enable
puts "scan enable tree: $level levels"

global_connect
