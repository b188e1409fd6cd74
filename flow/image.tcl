# Picture of the placed layout, drawn by OpenROAD from the DEF

source $::env(FLOW_DIR)/settings.tcl
set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(BUILD_DIR)/6_place.def

# Cells and macros over the M1 rails, with the upper grid left out so the
# placement shows through
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.15 {*}$hidden $::env(IMAGE_FILE)
