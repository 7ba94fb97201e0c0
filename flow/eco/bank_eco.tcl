# =============================================================================
# bank_eco.tcl : change-order patch of the routed bank
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. extract.tcl]
source [file join [file dirname [info script]] patch.tcl]
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set stem    [file rootname $::env(OUT_DB)]

proc write_summary {file markers} {
    set summary [open $file w]
    puts $summary [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary [format "violations    %d" $markers]
    close $summary
}

# Pins and places of every signal net, to find the nets that the patch touched
proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach port [$net getBTerms] { lappend pins [list PORT [$port getName]] }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# =============================================================================
# Base timing
# =============================================================================

extract_for_timing $stem.spef
write_summary $reports/5_2_patch_base.txt 0

# =============================================================================
# Netlist patch
# =============================================================================
# The incremental router follows every change from here on. Fillers come
# out first, so that new cells find room beside their loads.

remove_fillers
set before [net_shapes $block]
set kept {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

lassign [eco_apply $block $::env(ECO_CONES)] added flops left endings
set dead [eco_dead $block $left]

# New flops join the chain and clock leaf of the nearest flop of the base
# under the same clock root
foreach item $flops {
    lassign $item flop root
    eco_place $block [list $flop] 1
    lassign [$flop getLocation] x y
    set neighbour [eco_nearest_flop $block $x $y $root]
    eco_join_chain $block $flop $neighbour
    puts "eco: [$flop getName] joins the chain and clock leaf of [$neighbour getName]"
}
eco_place $block $added 6

# Dead gates near the new ones are rewired in place
set radius [expr {round([env_or ECO_REUSE_RADIUS 10] * [$block getDbUnitsPerMicron])}]
lassign [eco_reuse $block $added $dead $radius] added reused dead
eco_place $block $added 6
set removed [eco_remove $block $dead]
puts "eco: $endings endpoints moved to the change"
puts "eco: [llength $added] cells added, [llength $reused] dead cells reused in place, [llength $removed] removed"

set file [open $reports/5_2_patch_cells.txt w]
foreach inst $added { puts $file "added    [$inst getName] [[$inst getMaster] getName]" }
foreach item $reused { puts $file "reused   [lindex $item 1] for [lindex $item 0]" }
foreach item $removed { puts $file "removed  [lindex $item 0] [lindex $item 1]" }
close $file

# =============================================================================
# Placement
# =============================================================================
# Every cell of the base stays locked, so only the new cells are legalized.

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kept $name] || [dict get $kept $name] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# =============================================================================
# Incremental route
# =============================================================================
# The wires of every net whose pins changed or moved are rebuilt.

set after   [net_shapes $block]
set rebuilt 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rebuilt
}
puts "eco: $rebuilt nets rebuilt"
global_route -end_incremental

detailed_route -output_drc $reports/5_2_patch_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set markers 0
if {[file exists $reports/5_2_patch_drc.rpt]} {
    set handle [open $reports/5_2_patch_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $markers violations left"

# =============================================================================
# Results
# =============================================================================
# Written before extraction, which would drop the router's patches. Fillers
# go in after the timing repair.

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# =============================================================================
# Reports
# =============================================================================

extract_for_timing $stem.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/5_2_patch_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/5_2_patch_hold.rpt
write_summary $reports/5_2_patch_summary.txt $markers
