# Metal-only ECO, first step: the netlist patch on the routed base

read_db $::env(METAL_BASE)
set block [ord::get_db_block]
set out $::env(METAL_DIR)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc find_pin {reference} {
    if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} { fail "not INSTANCE/PIN: $reference" }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || $inst eq ""} { fail "no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { fail "no pin $pin on $name" }
    return $iterm
}

# Patch lines
# A net given as INSTANCE/PIN is the net on that pin in the base, so every
# such name is read before the first edit.
set lines {}
set file [open $::env(METAL_PATCH)]
while {[gets $file line] >= 0} {
    regsub {(^|\s)#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} continue
    lappend lines $words
}
close $file

set base_nets {}
foreach line $lines {
    if {[lindex $line 0] ne "connect"} continue
    set reference [lindex $line 2]
    if {[string first / $reference] < 0} continue
    set net [[find_pin $reference] getNet]
    if {$net eq "NULL" || $net eq ""} { fail "$reference has no net" }
    dict set base_nets $reference $net
}

# Edits
set used {}
set changed {}
set touched {}
foreach line $lines {
    switch -- [lindex $line 0] {
        use {
            foreach name [lrange $line 1 end] {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || $inst eq ""} { fail "no spare $name" }
                if {![string match spare_* $name]} { fail "$name is not a spare" }
                if {[$inst isDoNotTouch] == 0 && ![string match *_flop_* $name]} { fail "$name is not a kept spare" }
                $inst setDoNotTouch 0
                dict set used $name 1
                dict set touched $name 1
            }
        }
        connect {
            lassign $line - pin_name reference
            set iterm [find_pin $pin_name]
            set inst_name [[$iterm getInst] getName]
            if {[string match spare_* $inst_name] && ![dict exists $used $inst_name]} {
                fail "$inst_name is connected before its use line"
            }
            if {[dict exists $base_nets $reference]} {
                set net [dict get $base_nets $reference]
            } else {
                set net [$block findNet $reference]
                if {$net eq "NULL" || $net eq ""} { set net [odb::dbNet_create $block $reference] }
            }
            # The tie nets of the spares are dont_touch too.
            foreach tie [list [$iterm getNet] $net] {
                if {$tie ne "NULL" && $tie ne "" && [string match spare_*_tie_* [$tie getName]]} { $tie setDoNotTouch 0 }
            }
            set old [$iterm getNet]
            if {$old ne "NULL" && $old ne ""} {
                dict set changed [$old getName] $old
                $iterm disconnect
            }
            $iterm connect $net
            dict set changed [$net getName] $net
            dict set touched $inst_name 1
        }
        default { fail "unknown patch line: $line" }
    }
}

# Nets of the patch lose their wires and are routed again on M2 to M4, so
# a net with wire above M4 would change a frozen layer.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
# A tie net whose every load the patch took keeps its tie cell and loses
# its wire, and is not routed.
set net_file [open $out/patch_nets.txt w]
set route_file [open $out/route_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net isSpecial]} { fail "$name is a special net" }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        puts $route_file $name
    } elseif {![string match spare_*_tie_* $name]} {
        fail "$name has fewer than two pins"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [[$via getTopLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {[regexp {^M([5-9])$} $layer]} { fail "$name has wire on $layer" }
        }
        odb::dbWire_destroy $wire
    }
    puts $net_file $name
}
close $net_file
close $route_file

set cell_file [open $out/patch_cells.txt w]
foreach name [lsort [dict keys $touched]] {
    set inst [$block findInst $name]
    puts $cell_file "$name [[$inst getMaster] getName]"
}
close $cell_file

puts "patch: [dict size $used] spare cells used, [dict size $touched] cells touched, [dict size $changed] nets to route"
write_def $out/patched.def
write_verilog $out/patched.v
