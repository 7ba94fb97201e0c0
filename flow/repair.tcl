# =============================================================================
# repair.tcl : design and setup repair, legalization, placement reports
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
run_hook repair_pre

set reports $::env(REPORTS_DIR)

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 0]

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
improve_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
# Slow corner, ideal clocks: scan flops, clock gates, derates and uncertainty
# are all in.

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock > $reports/3_2_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 > $reports/3_2_place_hold.rpt
report_checks -unconstrained -path_delay max -group_path_count 5 > $reports/3_2_place_unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_2_place_electrical.rpt

set summary [open $reports/3_2_place_summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cell_area_um2 %.1f" [rsz::design_area]]
puts $summary [format "utilization  %.3f" [rsz::utilization]]
close $summary

run_hook repair_post

# =============================================================================
# Results
# =============================================================================

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
