# Spare flops and the clock tree
# The spare flops stand in islands away from the logic, and as sinks of the
# tree builder they raised hme's skew from 9.4 to 16.1 ps at SS and doubled
# the hold buffers. They are therefore taken off their clock before the tree
# is built, and afterwards each joins the leaf net whose buffer stands
# nearest on its own clock's tree. The west of the block holds few
# free-running registers, so some spare flops there hang 50 to 110 um from
# their leaf buffer and are clocked up to about 35 ps after the latest
# register. A patch that uses one of them times it. Joining mid-tree nets
# instead clocked them up to 110 ps early. At the far end of such a wire the
# clock's slew reached 60.5 ps at TT, over the limit of 60 ps, so a flop
# farther than spare_clock_buffer_distance from its leaf buffer gets a clock
# buffer of its own beside it.

proc detach_spare_flops {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_flop_* [$inst getName]]} continue
        set iterm [$inst findITerm CLK]
        dict set detached [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
    return $detached
}

proc attach_spare_flops {detached} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set far_flops {}

    # Leaf nets of each root, down through buffers and inverters only, so
    # that no spare flop lands behind a clock gate
    set leaves {}
    foreach root [lsort -unique [dict values $detached]] {
        set nets [list [$block findNet $root]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output eq "NULL"} continue
                    lappend nets $output
                    foreach load [$output getITerms] {
                        if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
                            lassign [$inst getLocation] x y
                            lappend leaves [list $root $x $y $output]
                            break
                        }
                    }
                }
            }
        }
    }

    dict for {name root} $detached {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set best {}
        foreach leaf $leaves {
            lassign $leaf leaf_root leaf_x leaf_y net
            if {$leaf_root ne $root} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
        if {$best eq ""} { error "no leaf of $root for $name" }
        [$inst findITerm CLK] connect [lindex $best 1]
        if {[lindex $best 0] > $::spare_clock_buffer_distance * $micron} {
            lappend far_flops $inst
        }
    }
    puts "spare flops: [dict size $detached] joined to leaf nets"

    # A clock buffer beside each far flop
    set index 0
    foreach inst $far_flops {
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $::spare_clock_buffer -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name far_flop_clock_$index -net_name far_flop_clock_$index]
        set_dont_touch $buffer
        incr index
    }
    puts "spare flops: $index far from their leaf buffer got a clock buffer"
}
