# =============================================================================
# place.tcl : timing-driven placement of the top's cells
# =============================================================================
# The banks and staging SRAMs stay where the floorplan put them.

source [file join [file dirname [info script]] .. load.tcl]

set_routing_layers -signal [env_or MIN_ROUTING_LAYER M2]-[env_or MAX_ROUTING_LAYER M7] \
    -clock [env_or MIN_CLOCK_LAYER M4]-[env_or MAX_CLOCK_LAYER M7]
set_dont_use [env_or DONT_USE_CELLS ""]

run_hook place_pre

# =============================================================================
# Port buffers
# =============================================================================
# buffer_ports leaves out ports under case analysis, so scan_en gets its
# buffer by hand and repair builds the tree behind it.

buffer_ports
insert_buffer -buffer_cell [env_or PORT_BUFFER BUFx2_ASAP7_75t_R] \
    -net [get_nets -of_objects [get_ports scan_en]] \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -routability_driven -density [env_or PLACE_DENSITY 0.45]

# =============================================================================
# Scan chains
# =============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# =============================================================================
# Repair
# =============================================================================

# Case analysis holds scan_en at a constant, and repair leaves a constant
# net as it is. It is lifted for the electrical repair so that scan_en gets
# its buffer tree, and set again before timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# Setup repair can take out the buffer behind an input port (shrink_valid
# lost its own), but sign-off wants one at every port that switches. Each
# such input gets a buffer again, kept from later repairs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set restored 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [$bterm getName]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell [env_or PORT_BUFFER BUFx2_ASAP7_75t_R] -net [get_nets -of_objects [get_ports $name]] \
        -buffer_name ${label}_port_buffer -net_name ${label}_buffered
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    incr restored
}
puts "place: $restored input port buffers restored"

# =============================================================================
# Detailed placement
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

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    -format full_clock > $reports/3_place_setup.rpt
report_checks -unconstrained -path_delay max -group_path_count 5 > $reports/3_place_unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt

# =============================================================================
# Results
# =============================================================================

run_hook place_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
