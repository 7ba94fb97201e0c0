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
    -density [env_or PLACE_DENSITY 0.60]

# =============================================================================
# Scan chains
# =============================================================================
# Stitched by location now that the flops have places, one clock a chain
# (SCAN_CHAINS), with the script that the top's chains use. The scan ports
# were constant or idle when the ports were buffered, so they get their
# buffers here: outputs before stitching, where the chain's last flop then
# drives the buffer alone, and inputs after it.

proc buffer_port_net {port} {
    regsub -all {[][]} [get_full_name $port] _ label
    insert_buffer -buffer_cell $::port_buffer -net [get_nets -of_objects $port] \
        -buffer_name ${label}buffer -net_name ${label}buffered
}

foreach port [get_ports scan_out*] { buffer_port_net $port }
source [file join [file dirname [info script]] obf scan_stitch.tcl]
foreach port [get_ports scan_in*] { buffer_port_net $port }

estimate_parasitics -placement
report_worst_slack -max
report_tns

# =============================================================================
# Results
# =============================================================================

run_hook place_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
