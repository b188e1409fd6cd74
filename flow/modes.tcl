# Both modes at both corners: func keeps the corner scenes, shift gets its own

read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corner_names {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
set_mode func
