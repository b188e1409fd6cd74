# Spare-cell islands for metal-only ECOs, placed after the scan stitch

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep-outs
# Every macro with its halo, and a wider band in front of its pin face and
# under it, since an island there crowds the wires into the register file's
# pins, the lowest of which sit at its bottom corner.
set keep_outs {}
set halo [expr {round($macro_halo * $micron)}]
set band [expr {round($spare_pin_clearance * $micron)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
        incr pins
    }
    set west [expr {$pins && $pin_x / $pins < [$box xCenter]}]
    set x0 [expr {[$box xMin] - ($west ? $band : $halo)}]
    set x1 [expr {[$box xMax] + ($west ? $halo : $band)}]
    lappend keep_outs [list $x0 [expr {[$box yMin] - $band}] $x1 [expr {[$box yMax] + $halo}]]
}

# hclk region
# An island takes hclk on its flop where its tile holds a tenth or more of the
# hclk registers, and clk elsewhere, so that each spare flop hangs on the
# tree of the logic around it.
set clock_nets {}
foreach clock {clk hclk} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set hclk_sinks {}
foreach iterm [[dict get $clock_nets hclk] getITerms] {
    lappend hclk_sinks [[$iterm getInst] getLocation]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# Island width in database units
set island_width 0
foreach entry $spare_mix {
    lassign $entry kind master count
    incr island_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set row [expr {round($row_height * $micron)}]

# Islands
# One island in each tile of the grid, at the free place nearest the tile's
# centre, searched in steps of ten sites and one row.
set columns [expr {round(double([$core dx]) / ($spare_pitch_x * $micron))}]
set rows [expr {round(double([$core dy]) / ($spare_pitch_y * $micron))}]
set tile_x [expr {[$core dx] / $columns}]
set tile_y [expr {[$core dy] / $rows}]
set step [expr {round($site_width * $micron)}]
set island 0
set spare_cells 0
set hclk_islands 0
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set tile_x0 [expr {[$core xMin] + $i * $tile_x}]
        set tile_y0 [expr {[$core yMin] + $j * $tile_y}]
        set centre_x [expr {$tile_x0 + $tile_x / 2}]
        set centre_y [expr {$tile_y0 + $tile_y / 2}]
        set best {}
        for {set y [expr {[$core yMin] + (($tile_y0 - [$core yMin] + $row - 1) / $row) * $row}]} {$y + $row <= $tile_y0 + $tile_y} {incr y $row} {
            for {set x [expr {(($tile_x0 + $step - 1) / $step) * $step}]} {$x + $island_width <= $tile_x0 + $tile_x} {incr x [expr {10 * $step}]} {
                if {$x + $island_width > [$core xMax] || $y + $row > [$core yMax]} continue
                set box [list $x $y [expr {$x + $island_width}] [expr {$y + $row}]]
                if {[overlaps $box $keep_outs]} continue
                set distance [expr {abs($x + $island_width / 2 - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
            }
        }
        if {$best eq ""} {
            puts "spare island at tile $i $j: no free place"
            continue
        }
        lassign $best - x y
        set box [list $x $y [expr {$x + $island_width}] [expr {$y + $row}]]

        set name [format "spare_%02d" $island]
        set tile_sinks 0
        foreach location $hclk_sinks {
            lassign $location sink_x sink_y
            if {$sink_x >= $tile_x0 && $sink_x < $tile_x0 + $tile_x && $sink_y >= $tile_y0 && $sink_y < $tile_y0 + $tile_y} {
                incr tile_sinks
            }
        }
        set clock clk
        if {$tile_sinks >= 0.1 * [llength $hclk_sinks]} {
            set clock hclk
            incr hclk_islands
        }
        set tie_nets {}
        foreach level {high low} {
            set net [odb::dbNet_create $block ${name}_tie_$level]
            dict set tie_nets $level $net
        }
        foreach entry $spare_mix {
            lassign $entry kind master count
            for {set k 0} {$k < $count} {incr k} {
                set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$k]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                incr x [[$cell getMaster] getWidth]
                incr spare_cells
                foreach iterm [$cell getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    switch -- $kind {
                        tie_high { if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect [dict get $tie_nets high] } }
                        tie_low { if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect [dict get $tie_nets low] } }
                        default {
                            if {[$mterm getIoType] ne "INPUT"} continue
                            if {[$mterm getName] eq "CLK"} {
                                $iterm connect [dict get $clock_nets $clock]
                            } elseif {$kind eq "nand"} {
                                $iterm connect [dict get $tie_nets high]
                            } else {
                                $iterm connect [dict get $tie_nets low]
                            }
                        }
                    }
                }
            }
        }
        incr island
    }
}

# Supplies first, since the grid connection passes dont_touch cells by.
# The gates, tie cells and tie nets then stay through repair. The flops stay
# free, because the tree builder will not clock a dont_touch flop.
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {[string match *_flop_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "spare cells: $spare_cells in $island islands of $columns x $rows tiles, $hclk_islands on hclk"
