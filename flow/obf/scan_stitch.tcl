# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================
# Sourced after global placement. SCAN_CHAINS names each clock port with the
# chains that its scan flops fill, such as "clk:40-55 pclk:56". The flops of a
# clock are ordered along a serpentine through the rows and cut into chains
# of equal length, so each chain stays within one clock domain.

set stitch_block [ord::get_db_block]
set stitch_dbu   [$stitch_block getDbUnitsPerMicron]
set stitch_band  [expr {round([env_or SCAN_BAND 10.8] * $stitch_dbu)}]
set stitch_limit [env_or SCAN_CHAIN_LIMIT 600]
set synchronizer {(^|\.)u_\w*sync\w*\.}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
        set driver [output_iterm $net]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [expr {[regexp {^ICG} [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    return ""
}

# The net that a scan input port feeds, behind its port buffer
proc scan_in_net {name} {
    set net [[$::stitch_block findBTerm $name] getNet]
    while {[llength [$net getITerms]] == 1} {
        set load [lindex [$net getITerms] 0]
        if {![is_buffer [$load getInst]]} break
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return $net
}

# Joins a scan output port to a net, at the input of its first buffer
proc drive_scan_out {name net} {
    set port [$::stitch_block findBTerm $name]
    set sink ""
    set current [$port getNet]
    while {$current ne "NULL"} {
        set driver [output_iterm $current]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set sink [[$driver getInst] findITerm A]
        set current [$sink getNet]
    }
    if {$sink eq ""} {
        $port disconnect
        $port connect $net
    } else {
        $sink disconnect
        $sink connect $net
    }
    if {$current ne "NULL" && [llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
        set tie [[output_iterm $current] getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $current
        }
    }
}

# =============================================================================
# Flops by clock
# =============================================================================

set flops_by_clock [dict create]
foreach inst [$stitch_block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    dict lappend flops_by_clock [clock_port $inst] $inst
}

# =============================================================================
# Chains
# =============================================================================

foreach entry [env_or SCAN_CHAINS "clk:40-55 pclk:56"] {
    lassign [split $entry :] clock range
    lassign [split $range -] first last
    if {$last eq ""} { set last $first }
    if {![dict exists $flops_by_clock $clock]} { error "scan: no scan flop on $clock" }
    set flops [dict get $flops_by_clock $clock]
    dict unset flops_by_clock $clock

    # Serpentine: bands of rows, west to east and back
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $stitch_band}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    set count [expr {$last - $first + 1}]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $stitch_limit} { error "scan: $total flops on $clock make chains of $length, over $stitch_limit" }

    for {set chain $first} {$chain <= $last} {incr chain} {
        set start [expr {($chain - $first) * $total / $count}]
        set stop  [expr {($chain - $first + 1) * $total / $count - 1}]
        set members [lrange $ordered $start $stop]

        # A chain must not end on a synchronizer, whose first stage would
        # then feed the scan output.
        set end [expr {[llength $members] - 1}]
        for {set index $end} {$index >= 0} {incr index -1} {
            if {![regexp $synchronizer [[lindex $members $index] getName]]} break
        }
        if {$index < 0} { error "scan: chain $chain holds only synchronizers" }
        if {$index != $end} {
            set keep [lindex $members $index]
            set members [lreplace $members $index $index]
            lappend members $keep
        }

        set feed [scan_in_net "scan_in\[$chain\]"]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $feed
            set feed [[$inst findITerm QN] getNet]
        }
        drive_scan_out "scan_out\[$chain\]" $feed
        puts "scan: chain $chain on $clock, [llength $members] flops"
    }
}

if {[dict size $flops_by_clock] > 0} {
    error "scan: flops on no chain, clocked by [dict keys $flops_by_clock]"
}
