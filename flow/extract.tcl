# =============================================================================
# extract.tcl : extracted parasitics for timing at every corner
# =============================================================================

# The extraction reaches the timer through SPEF, read once for each corner so
# that every corner is annotated.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
