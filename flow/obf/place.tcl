# =============================================================================
# place.tcl : timing-driven placement of the top's cells
# =============================================================================
# The banks and staging SRAMs stay where the floorplan put them.

source [file join [file dirname [info script]] .. load.tcl]

set_routing_layers -signal [env_or MIN_ROUTING_LAYER M2]-[env_or MAX_ROUTING_LAYER M7] \
    -clock [env_or MIN_CLOCK_LAYER M4]-[env_or MAX_CLOCK_LAYER M7]
set_dont_use [env_or DONT_USE_CELLS ""]

# =============================================================================
# Global placement
# =============================================================================

run_hook place_pre
global_placement -timing_driven -routability_driven -density [env_or PLACE_DENSITY 0.45]

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
improve_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt

# =============================================================================
# Results
# =============================================================================

run_hook place_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
