# Both modes at both corners

# The func mode keeps the two corner scenes, and shift gets two of its own.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corner_names {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func
