# =============================================================================
# abstract.tcl : bank LEF and timing view of one corner
# =============================================================================
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.

source [file join [file dirname [info script]] load.tcl]

set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "abstract: one corner a session, not $corners" }

estimate_parasitics -placement
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(OUT_LIB)

if {[env_or OUT_LEF ""] ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
