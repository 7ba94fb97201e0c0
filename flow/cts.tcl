# =============================================================================
# cts.tcl : clock tree, SRAM clocks and repair after the tree
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
run_hook late/cts_pre

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# =============================================================================
# SRAM clock pins
# =============================================================================
# The tree builder would give the SRAMs a tree of their own and clock them
# well ahead of the registers. Their clock pins are taken off the net here and
# hung on the register tree once it is built.

set sram_master [env_or SRAM_MASTER fakeram_256x128]
set clock_net   [$block findNet [env_or CLOCK_PORT clk]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} { error "cts: [$inst getName] is not clocked by [$clock_net getName]" }
    $pin disconnect
    lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# =============================================================================
# Tree
# =============================================================================
# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's mean of all layers (about 2.7 times the resistance).

set_wire_rc -clock -layer M5

clock_tree_synthesis \
    -buf_list      [env_or CTS_BUFFERS "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"] \
    -root_buf      [env_or CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L] \
    -sink_clustering_size         [env_or CTS_CLUSTER_SIZE 24] \
    -sink_clustering_max_diameter [env_or CTS_CLUSTER_DIAMETER 40] \
    {*}[env_or CTS_TOOL_ARGS ""]

# =============================================================================
# SRAMs on the register tree
# =============================================================================
# Each SRAM gets a buffer of its own beside the leaf buffer that stands
# nearest its clock pin, driven from the same net. An SRAM clock pin is 25 fF,
# more than a whole leaf of flops, so it would slow the leaf's edges past the
# clock slew limit if it hung on the leaf net itself. The walk follows
# buffers only, so no SRAM lands behind the ingress clock gate.

proc clock_leaves {net} {
    set leaves {}
    set has_sinks 0
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$out getNet]]
                }
            }
        } elseif {[$pin isClocked]} {
            set has_sinks 1
        }
    }
    if {$has_sinks} { lappend leaves $net }
    return $leaves
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { return $pin }
    }
    return ""
}

set leaves [clock_leaves $clock_net]
set units  [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster [env_or CTS_SRAM_BUFFER BUFx6f_ASAP7_75t_L]]
puts "cts: [llength $leaves] ungated leaf nets"
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net $leaves {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf for [$inst getName]" }

    set leaf_input [[$best getInst] findITerm A]
    set index  [lsearch $srams $inst]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$leaf_input getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [[$best getInst] getLocation] bx by
    $buffer setLocation [expr {($bx + $x) / 2}] [expr {($by + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, beside %s (%.1f um away)" [$inst getName] [$buffer getName] \
        [[$best getInst] getName] [expr {$best_distance / double($units)}]]
}
global_connect
detailed_placement

# =============================================================================
# Constraints after the tree
# =============================================================================
# Port delays now count from the registers' mean clock arrival, which the
# constraints find once the tree is built.

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# =============================================================================
# Repair
# =============================================================================
# Setup is repaired in the mode's case analysis. Hold is repaired with
# scan_en free, so that the shift paths into the scan inputs are padded too.

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [env_or SETUP_MARGIN 0]

set scan_case [expr {[env_or SIGNOFF_MODE func] eq "shift"}]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10]
set_case_analysis $scan_case [get_ports scan_en]

detailed_placement
check_placement -verbose

run_hook late/cts_post

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/4_cts_hold.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt

set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

# =============================================================================
# Results
# =============================================================================

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
