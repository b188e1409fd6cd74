# How each register-file input is driven in a database: through a buffer
# of its own (register_file_input_*), from a tie cell, or otherwise, with
# the count of hold cells between that buffer and the macro pin

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(INPUTS_DB)

set inputs 0
set tied 0
set others {}
set behind {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "direction == input && !is_clock"] {
    incr inputs
    set load $pin
    set hold_cells 0
    set source other
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match "register_file_input*" [get_full_name $cell]]} {
            set source own
            break
        }
        if {[string match "TIE*" $master]} {
            set source tie
            break
        }
        if {![regexp {^(BUF|HB)} $master]} {
            break
        }
        incr hold_cells
        set load [get_pins -of_objects $cell -filter "direction == input"]
    }
    switch $source {
        own { dict incr behind $hold_cells }
        tie { incr tied }
        default { lappend others [get_full_name $pin] }
    }
}

puts "register-file inputs: $inputs, behind a buffer of their own: [tcl::mathop::+ 0 {*}[dict values $behind]], tied: $tied, other: [llength $others] [lrange $others 0 4]"
foreach count [lsort -integer [dict keys $behind]] {
    puts "  $count hold cells between the own buffer and the pin: [dict get $behind $count]"
}
