# =============================================================================
# eco.tcl : timing repair on a routed level
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_propagated_clock [all_clocks]
run_hook late/eco_pre

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set spef    [file rootname $::env(OUT_DB)].spef

proc write_summary {file markers} {
    set summary [open $file w]
    puts $summary [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary [format "violations    %d" $markers]
    close $summary
}

# Pins and places of every signal net, to find the nets that the repair touched
proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# =============================================================================
# Timing on extracted wires
# =============================================================================

extract_for_timing $spef
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/5_3_eco_hold_before.rpt
write_summary $reports/5_3_eco_before.txt 0

# =============================================================================
# Repair
# =============================================================================
# Fillers come out so that new cells find room. Cells that the repair leaves
# as they are stay locked through legalization, so only new and resized cells
# move.

remove_fillers
set before [net_shapes $block]
set kept {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The scan enable is left free through the repair, because a net held at a
# constant gets no slew repair and shift paths would get no hold repair.
# Setup is left alone where it is met, because its repair would resize cells
# across the whole level to spend the slack. With SETUP_IN_MODE=1, slew and
# setup are repaired in the mode's case analysis instead, and only hold with
# the scan enable free: where the scan enable's input delay leaves its paths
# into the scan flops short of the functional period, those paths, which no
# mode times, would otherwise fill the setup repair.
set scan_case [expr {[env_or SIGNOFF_MODE func] eq "shift"}]
set setup_in_mode [env_or SETUP_IN_MODE 0]
if {!$setup_in_mode} { unset_case_analysis [get_ports scan_en] }

global_route -start_incremental
repair_design
set setup_margin [env_or SETUP_MARGIN 0]
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$setup_in_mode} { unset_case_analysis [get_ports scan_en] }
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10]
set_case_analysis $scan_case [get_ports scan_en]

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kept $name]} continue
    lassign [dict get $kept $name] master status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net whose pins changed or moved are rebuilt.
set after   [net_shapes $block]
set rebuilt 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rebuilt
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $kept]}] cells more, $rebuilt nets rebuilt"
global_route -end_incremental

# =============================================================================
# Route and fill
# =============================================================================

detailed_route -output_drc $reports/5_3_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement [env_or FILL_CELLS "FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R"]
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
    set file [open $reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco: $markers violations left"
puts "eco: [check_antennas -report_file $reports/5_3_eco_antenna.rpt] antenna violations"

run_hook late/eco_post

# =============================================================================
# Results
# =============================================================================
# Written before extraction, which would drop the router's patches.

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# =============================================================================
# Reports
# =============================================================================

extract_for_timing $spef
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/5_3_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_electrical.rpt
write_summary $reports/5_3_eco_summary.txt $markers
