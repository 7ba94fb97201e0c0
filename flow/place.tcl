# =============================================================================
# place.tcl : port buffers and timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
run_hook place_pre

# =============================================================================
# Port buffers
# =============================================================================
# buffer_ports leaves out ports under case analysis, so scan_en gets its
# buffer by hand; repair builds the tree behind it.

buffer_ports
set port_buffer [env_or PORT_BUFFER BUFx2_ASAP7_75t_R]
insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports scan_en]] \
    -buffer_name scan_en_buffer -net_name scan_en_buffered

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -routability_driven \
    -density [env_or PLACE_DENSITY 0.60] -random_seed [env_or PNR_SEED 1]

estimate_parasitics -placement
report_worst_slack -max
report_tns

# =============================================================================
# Results
# =============================================================================

run_hook place_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
