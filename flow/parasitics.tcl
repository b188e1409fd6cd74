# Routed parasitics for the timer
# The extractor keeps its result for the SPEF writer, so timing and power see
# the routed wires only once the SPEF is read back.
proc read_routed_parasitics {spef_file} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}
