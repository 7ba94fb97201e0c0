# =============================================================================
# global_route.tcl : global route, repair on routed wires, fillers
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
run_hook late/global_route_pre

set reports $::env(REPORTS_DIR)

# =============================================================================
# Global route
# =============================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    [env_or ROUTING_ADJUSTMENT 0.25]

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================
# As after the tree: setup in the mode's case analysis, hold with scan_en free.

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 0]

set scan_case [expr {[env_or SIGNOFF_MODE func] eq "shift"}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10]
set_case_analysis $scan_case [get_ports scan_en]

detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

# =============================================================================
# Fillers
# =============================================================================
# Every gap in the rows is filled before detailed routing, so the router sees
# the final cells. Taps stay where the floorplan put them.

filler_placement [env_or FILL_CELLS "FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R"]
global_connect
check_placement -verbose

run_hook late/global_route_post

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt

set summary [open $reports/5_1_grt_summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

# =============================================================================
# Results
# =============================================================================

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
