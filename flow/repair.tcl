# =============================================================================
# repair.tcl : design and setup repair, legalization, placement reports
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
run_hook repair_pre

set reports $::env(REPORTS_DIR)

# =============================================================================
# Repair
# =============================================================================

# Case analysis holds scan_en at a constant, and repair leaves a constant net
# as it is. It is lifted for the electrical repair so that scan_en gets its
# buffer tree, and set again before timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis [expr {[env_or SIGNOFF_MODE func] eq "shift"}] [get_ports scan_en]
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 0]

# =============================================================================
# Legalization
# =============================================================================

detailed_placement
improve_placement

# Legalization moves the cells of long repaired nets, so their slews are
# repaired once more where they land.
estimate_parasitics -placement
repair_design
detailed_placement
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

# Worst late path of each kind, for the RTL owners
set srams [get_cells -filter "ref_name == [env_or SRAM_MASTER fakeram_256x128]" *]
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"]
set kinds [list \
    "register to register"  [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    "SRAM read"             [list -from $srams] \
    "SRAM address and data" [list -to $srams] \
    "clock gate enable"     [list -to $gates] \
    "input port"            [list -from [all_inputs]] \
    "output port"           [list -to [all_outputs]]]
set paths [open $reports/3_2_place_paths.rpt w]
foreach {kind options} $kinds {
    puts $paths "==== $kind"
    if {[catch {with_output_to_variable text { report_checks -path_delay max -scenes slow {*}$options -format full_clock -fields {fanout} }} message]} {
        set text "not timed: $message\n"
    }
    puts $paths $text
}
close $paths

# Standard cells (taps aside) over the rows, as the floorplan sized them
set block [ord::get_db_block]
set um2   [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * $um2}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] * $um2}]
}

set summary [open $reports/3_2_place_summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "row_area_um2  %.1f" $row_area]
puts $summary [format "utilization   %.3f" [expr {$cell_area / $row_area}]]
close $summary

run_hook repair_post

# =============================================================================
# Results
# =============================================================================

write_db      $::env(OUT_DB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
