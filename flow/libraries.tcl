# Liberty at the slow and fast corners, for every timed layout stage

source $::env(FLOW_DIR)/settings.tcl
set kit $::env(PLATFORM_DIR)

define_corners {*}$corner_names
foreach {corner tag} {slow SS fast FF} {
    foreach vt $cell_vts {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The register files have one typical view, which serves both corners.
    foreach macro $macro_masters {
        read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
}

set_dont_use $dont_use_cells
