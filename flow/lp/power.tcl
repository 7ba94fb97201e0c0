# =============================================================================
# power.tcl : the flow's power estimate of one stage's database
# =============================================================================

set ::env(CORNERS) typ
source [file join [file dirname [info script]] .. load.tcl]

set report $::env(POWER_REPORT)

# =============================================================================
# Parasitics and clocks of the stage
# =============================================================================

if {[env_or POWER_STAGE place] eq "route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {[env_or POWER_PROPAGATED 0]} { set_propagated_clock [all_clocks] }

# =============================================================================
# Activity
# =============================================================================
# Inputs toggle at the default rate. Each SRAM's chip enable takes the
# density and duty that sign-off's workload gave revision B, set on the pin
# that drives it, so that its clock gate and the macro see the same.

set_power_activity -input -activity 0.1 -duty 0.5
foreach {master density duty} [env_or POWER_SRAM_ACTIVITY ""] {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
        set net [get_nets -of_objects [get_pins [get_full_name $inst]/ce_in]]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set_power_activity -pins [concat $drivers $loads] -activity $density -duty $duty
    }
}

# =============================================================================
# Report
# =============================================================================

report_power -corner typ > $report
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macros] > 0} {
    report_power -corner typ -instances $macros >> $report
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] > 0} {
    report_power -corner typ -instances $gates >> $report
}
puts "power: [llength $macros] macros, [llength $gates] clock gates"
