# Liberty at the slow and fast corners, for every timed layout stage

source $::env(FLOW_DIR)/settings.tcl
set kit $::env(PLATFORM_DIR)

# A report may ask for other corners, the typical one among them.
if {[info exists ::env(TIMING_CORNERS)]} {
    set corner_names $::env(TIMING_CORNERS)
}

define_corners {*}$corner_names
set corner_libraries {}
foreach corner $corner_names {
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $cell_vts {
        lappend files $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The register files have one typical view, which serves both corners.
    foreach macro $macro_masters {
        lappend files $kit/lib/NLDM/$macro.lib
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    dict set corner_libraries $corner $files
}

set_dont_use $dont_use_cells
