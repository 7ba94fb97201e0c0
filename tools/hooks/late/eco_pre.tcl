# =============================================================================
# eco_pre.tcl : laypnr's effort for repair on a routed level
# =============================================================================
# REPAIR_EFFORT, where a stage gives it, is laypnr's effort for the repair
# (low, normal, high or top). At normal effort, setup repair on a routed
# level changes only a few cells at a time; high adds buffering. Unset,
# laypnr's default stands.

if {[info exists ::env(REPAIR_EFFORT)] && $::env(REPAIR_EFFORT) ne ""} {
    set_effort $::env(REPAIR_EFFORT)
    puts "hook: repair effort $::env(REPAIR_EFFORT)"
}
