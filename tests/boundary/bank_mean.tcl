# =============================================================================
# bank_mean.tcl : a routed bank's mean clock arrival at one corner
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow load.tcl]
read_spef $::env(IN_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(OUT_REPORT) w]
puts $out [format "bank_mean_ps %.3f" [mean_clock_arrival clk]]
close $out
