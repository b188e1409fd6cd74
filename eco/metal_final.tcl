# Metal-only ECO, last step: the database and netlist of the spliced DEF

foreach lef $::env(METAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# Spares that the patch left unused are kept again, as in the base, for the
# next revision.
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_flop_* $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne "" && ![string match spare_*_tie_* [$net getName]]} { set used 1 }
        }
    }
    if {!$used} {
        $inst setDoNotTouch 1
        incr kept
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "metal: $kept spare gates kept for the next revision"

write_db $::env(METAL_DIR)/final.odb
write_verilog $::env(METAL_DIR)/final.v
