# Picture of the routed layout, drawn by OpenROAD from the final DEF

set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(BUILD_DIR)/final.def

# Signal routing over the cells, with the M7 to M9 straps and fill left out
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
lappend hidden -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]

# Spare cells, where the layout has them, are highlighted.
set spares [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] spare_*]
if {[llength $spares]} {
    select -type Inst -name spare_* -highlight 0
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE_FILE)
