# =============================================================================
# metal_eco.tcl : spare-cell connections routed on a finished top
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. extract.tcl]
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set stem    [file rootname $::env(OUT_DB)]

# =============================================================================
# Connections
# =============================================================================

proc iterm_of {block path} {
    if {![regexp {^(.+)/([^/]+)$} $path -> name pin]} { error "metal_eco: $path is no instance pin" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal_eco: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: $name has no pin $pin" }
    return $iterm
}

set connections {}
set file [open $::env(ECO_CONNECTIONS)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line cell pin source
    lappend connections [list $cell $pin $source]
}
close $file
if {[llength $connections] == 0} { error "metal_eco: no connections in $::env(ECO_CONNECTIONS)" }

# Every cell keeps its master and place: the change may only rewire pins
set spare_pattern {^spare_g[0-9]+_[a-z0-9_]+$}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# New wires keep to the lowest layers that reach, so that few masks change
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -start_incremental

set changes [open $reports/6_1_eco_changes.tsv w]
puts $changes "cell\tpin\tnet_before\tnet_after"
set touched {}
set used {}
foreach connection $connections {
    lassign $connection cell pin source
    set iterm  [iterm_of $block $cell/$pin]
    set inst   [$iterm getInst]
    set before [$iterm getNet]
    set after  [[iterm_of $block $source] getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} { error "metal_eco: $cell/$pin is no input" }
    if {$after eq "NULL"} { error "metal_eco: $source is on no net" }
    if {$before ne "NULL" && [$before getName] eq [$after getName]} { error "metal_eco: $cell/$pin is on [$after getName] already" }

    # Spare cells and tie nets carry the don't-touch mark of revision B
    if {[regexp $spare_pattern $cell]} {
        $inst setDoNotTouch 0
        dict set used $cell 1
    }
    foreach net [list $before $after] {
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        dict set touched [$net getName] 1
    }
    $iterm disconnect
    $iterm connect $after
    puts $changes "$cell\t$pin\t[expr {$before eq "NULL" ? "-" : [$before getName]}]\t[$after getName]"
}
close $changes

# Tie nets stay marked, as in revision B
foreach name [dict keys $touched] {
    if {[regexp {^spare_g[0-9]+_tie$} $name]} { [$block findNet $name] setDoNotTouch 1 }
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} { error "metal_eco: $name was added" }
    if {[dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "metal_eco: $name changed master or place"
    }
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "metal_eco: a cell was removed" }
puts "metal_eco: [llength $connections] pins connected, [dict size $used] spare cells used, [dict size $touched] nets touched"

# =============================================================================
# New paths before routing
# =============================================================================
# Placement estimates for every net, to judge the chosen groups before any
# wire is drawn. Each mode reads the constraints again, since the shift mode
# has its own clock periods. The slack through each connected pin and each
# source pin is the worst over the slow (setup) and fast (hold) corners.

set new_pins {}
foreach connection $connections {
    lassign $connection cell pin source
    lappend new_pins $cell/$pin $source
}
set new_pins [lsort -unique $new_pins]

proc read_mode {mode} {
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc report_new_paths {stem names} {
    foreach mode {func shift} {
        read_mode $mode
        set pins [get_pins $names]
        set report [open ${stem}_paths_$mode.txt w]
        foreach pin $pins {
            puts $report [format "%-45s setup %9.1f  hold %9.1f" [get_full_name $pin] \
                [get_property $pin slack_max] [get_property $pin slack_min]]
        }
        close $report
        report_checks -path_delay max -through $pins -group_path_count 10 -format full_clock_expanded \
            -fields {slew capacitance fanout} > ${stem}_setup_$mode.rpt
        report_checks -path_delay min -through $pins -group_path_count 10 -format full_clock_expanded \
            > ${stem}_hold_$mode.rpt
    }
    read_mode func
}

estimate_parasitics -placement
report_new_paths $reports/6_1_eco_placed $new_pins

# =============================================================================
# Route the touched nets
# =============================================================================
# Only the wires of touched nets are destroyed, so the router lays those and
# leaves every other net as it is, unless a rule forces it to move one.

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router follows the new guides, but takes every layer, since pins of
# other nets on the upper layers need their access points
detailed_route -output_drc $reports/6_1_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Revision B's route leaves markers between ports and the die's notch, which
# no wire mends. A marker on a touched net stops the stage.
set markers 0
set touched_markers 0
if {[file exists $reports/6_1_eco_drc.rpt]} {
    set file [open $reports/6_1_eco_drc.rpt]
    set text [read $file]
    close $file
    set markers [regexp -all -line {^\s*violation type:} $text]
    foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
            if {[dict exists $touched $name]} { incr touched_markers }
        }
    }
}
puts "metal_eco: $markers violations left, $touched_markers on touched nets"
if {$touched_markers > 0} { error "metal_eco: routing violations on touched nets, see $reports/6_1_eco_drc.rpt" }

# No diode may be added, so an antenna on a new wire is routed again with a
# layer jump: the stage stops on one
set antennas [check_antennas -report_file $reports/6_1_eco_antenna.rpt]
puts "metal_eco: $antennas antenna violations"
if {$antennas > 0} { error "metal_eco: $antennas antenna violations, see $reports/6_1_eco_antenna.rpt" }

# Written before extraction, which would drop the router's patches
write_db  $::env(OUT_DB)
write_def $stem.def

# =============================================================================
# New paths after routing
# =============================================================================

extract_for_timing $stem.spef
report_new_paths $reports/6_1_eco_routed $new_pins
