# =============================================================================
# abstract.tcl : bank LEF and timing view of one corner
# =============================================================================
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.

# A routed bank is timed with its tree and extracted wires (CLOCK_TREE_BUILT=1),
# a placed one with ideal clocks and estimated wires.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]

set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "abstract: one corner a session, not $corners" }

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    extract_for_timing [file rootname $::env(OUT_LIB)].spef
} else {
    estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUT_LIB)

if {[env_or OUT_LEF ""] ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
