# =============================================================================
# spef.tcl : parasitics and clock arrival of a routed block
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. load.tcl]

# The kit's rules hold one model, so this one extraction serves every corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

# =============================================================================
# Mean clock arrival at the registers
# =============================================================================
# Port budgets count from this arrival, so a neighbour's clock must reach its
# own registers at the same time.

foreach corner $corners { read_spef -corner $corner $::env(OUT_SPEF) }

set report [open $::env(OUT_ARRIVAL) w]
puts $report [format "%-6s  %-6s  %s" clock corner mean_ps]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach corner $corners {
        puts $report [format "%-6s  %-6s  %.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $report
