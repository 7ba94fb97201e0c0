# =============================================================================
# sdc.tcl : constraints of one mode as the timer resolves them
# =============================================================================

# With the tree marked as built, the port budgets name the register clock pin
# nearest the tree's mean arrival, as in the final stage and sign-off.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. load.tcl]

write_sdc $::env(OUT_SDC)
