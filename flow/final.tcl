# =============================================================================
# final.tcl : final database, DEF, netlist, parasitics and reports
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set stem    [file rootname $::env(OUT_DB)]

# =============================================================================
# Layout and netlist
# =============================================================================
# The netlist leaves out fillers, which have no pins.

write_db  $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells [env_or FILL_CELLS ""] $stem.v

# =============================================================================
# Parasitics and timing
# =============================================================================

extract_for_timing $stem.spef

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/6_final_setup.rpt
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
        > $reports/6_final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_clock_skew -hold > $reports/6_final_skew.rpt

set summary [open $reports/6_final_summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
