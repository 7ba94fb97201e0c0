# =============================================================================
# cts_pre.tcl : laypnr effort and noise cures at the top
# =============================================================================

set_effort $::env(PNR_EFFORT)

# Without this, repair_design at global route buffered 7,880 nets that run
# into or over the banks to sharpen their edges against crosstalk, which no
# limit asks for: 9,251 buffers and 21 ps of setup slack lost. The setting is
# kept in the database for the later stages.
set_signoff_parts -noise_cures 0
