# Hand-off views of a routed grade of hme, one corner a session

source $::env(FLOW_DIR)/settings.tcl
set kit $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set name $::env(HANDOFF_NAME)

# Liberty of this corner alone
# A session with several corners loaded gives every timing view the slow
# clock-to-output, so each corner's view is written in a session of its own.
foreach vt $cell_vts {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $kit/lib/NLDM/$macro.lib
}

read_db $::env(HANDOFF_DB)

# Layout views
# The platform's extraction rules hold one RC model, so the first session
# writes a single SPEF and every corner reads it back.
if {$::env(HANDOFF_LAYOUT)} {
    write_def $out/$name.def
    write_verilog $out/$name.v
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    source $::env(FLOW_DIR)/parasitics.tcl
    read_routed_parasitics $out/$name.spef
} else {
    read_spef $out/$name.spef
}

# Timing view
set ::clock_tree_built 1
read_sdc $out/views_func.sdc
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

# Hand-off SDCs
# The clock arrivals are taken with the mode SDC's own port drivers, as the
# sign-off timing takes them. Both modes share one clock tree and the same
# clock drivers, so the functional arrivals serve the shift mode too.
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_DIR)/handoff_sdc.tcl
write_handoff_sdc $::env(FUNC_SDC) $out/${name}_func_$corner.sdc $corner
write_handoff_sdc $::env(SHIFT_SDC) $out/${name}_shift_$corner.sdc $corner
