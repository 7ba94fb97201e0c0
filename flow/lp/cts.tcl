# =============================================================================
# cts.tcl : clock tree of revision C, SRAMs behind their clock gates
# =============================================================================

# Every SRAM of revision C is clocked through a clock gate of its own, which
# the tree builder takes as a sink of the register tree. No SRAM clock pin is
# on the clock net itself, so the base's step that takes them off the net
# finds none.
set ::env(SRAM_MASTER) gated_sram_none

source [file join [file dirname [info script]] .. cts.tcl]
