# =============================================================================
# detail_route.tcl : detailed route, antennas, extracted timing
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_propagated_clock [all_clocks]
run_hook late/detail_route_pre

set reports $::env(REPORTS_DIR)

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
    set file [open $reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "route: $markers violations left"

set antennas [check_antennas -report_file $reports/5_2_route_antenna.rpt]
puts "route: $antennas antenna violations"

run_hook late/detail_route_post

# =============================================================================
# Results
# =============================================================================
# Written before extraction, which would drop the router's patches.

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# =============================================================================
# Reports
# =============================================================================

extract_for_timing [file rootname $::env(OUT_DB)].spef
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_2_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/5_2_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_electrical.rpt

set summary [open $reports/5_2_route_summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "violations    %d" $markers]
puts $summary [format "antennas      %d" $antennas]
close $summary
