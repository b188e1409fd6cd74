# Both modes at both corners

# The func mode keeps the two corner scenes, and shift gets two of its own.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corner_names {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func

# Register-file hold margin
# Set as a hold uncertainty on the macros' clock pins in both modes, which
# replaces the clock's own there, and taken off with a margin of 0 so that
# reports keep the SDC's terms.
proc set_register_file_hold_margin {margin} {
    set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "is_clock"]
    foreach mode {func shift} {
        set_mode $mode
        if {$margin > 0} {
            set_clock_uncertainty -hold [expr {$::sdc_hold_uncertainty + $margin}] $clock_pins
        } else {
            unset_clock_uncertainty -hold $clock_pins
        }
    }
    set_mode func
}
