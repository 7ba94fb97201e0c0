# =============================================================================
# spares.tcl : spare cell groups placed before global placement
# =============================================================================

source [file join [file dirname [info script]] .. load.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Group mix, in placement order along one row. Kinds that come twice stand
# at both ends and the single kinds and the ties in the middle, so that no
# kind lies far from the group's centre.
set mix {
    nand2_0 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    aoi21   AOI21x1_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
    tielo   TIELOx1_ASAP7_75t_R
    flop    SDFHx1_ASAP7_75t_R
    tiehi   TIEHIx1_ASAP7_75t_R
    xor2    XOR2x1_ASAP7_75t_R
    oai21   OAI21x1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
}

set prefix      [env_or SPARE_PREFIX spare]
set pitch       [expr {round([env_or SPARE_PITCH 16.0] * $dbu)}]
set reach       [expr {round([env_or SPARE_REACH 19.0] * $dbu)}]
set sample_step [expr {round([env_or SPARE_SAMPLE 1.0] * $dbu)}]
set gap_sites   [env_or SPARE_GAP_SITES 2]
set report_file [env_or SPARE_REPORT ""]

# =============================================================================
# Rows and what already stands in them
# =============================================================================
# Each row keeps a list of occupied intervals: fixed cells such as taps,
# macros with their halos, and placement blockages.

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] \
        [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
if {[llength $rows] == 0} { error "spares: no rows" }
set site_width [lindex $rows 0 5]
set gap [expr {$gap_sites * $site_width}]

set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
        set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend obstacles [list $x0 $y0 $x1 $y1]
}
set blockage_count 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockage_count
}

# Rows are sorted by height, so an obstacle's rows are found by bisection
set row_bottoms [lmap row $rows { lindex $row 0 }]
proc rows_under {y0 y1} {
    set found {}
    set low 0; set high [llength $::row_bottoms]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $::rows $middle 3] <= $y0} { set low [expr {$middle + 1}] } else { set high $middle }
    }
    for {set index $low} {$index < [llength $::rows] && [lindex $::rows $index 0] < $y1} {incr index} {
        lappend found $index
    }
    return $found
}

array set occupied {}
for {set index 0} {$index < [llength $rows]} {incr index} { set occupied($index) {} }
foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    foreach index [rows_under $y0 $y1] { lappend occupied($index) [list $x0 $x1] }
}

# Free stretches of a row, as sorted intervals
proc free_intervals {index} {
    lassign [lindex $::rows $index] - row_x0 row_x1
    set free {}
    set cursor $row_x0
    foreach interval [lsort -integer -index 0 $::occupied($index)] {
        lassign $interval x0 x1
        if {$x0 > $cursor} { lappend free [list $cursor [expr {min($x0, $row_x1)}]] }
        set cursor [expr {max($cursor, $x1)}]
        if {$cursor >= $row_x1} break
    }
    if {$cursor < $row_x1} { lappend free [list $cursor $row_x1] }
    return $free
}

# =============================================================================
# Group width
# =============================================================================

set group_width 0
foreach {kind master_name} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set widths($kind) [$master getWidth]
    incr group_width [expr {[$master getWidth] + $gap}]
}
set group_width [expr {$group_width - $gap}]

# Centre of each spare kind's cells from the group's left edge; ties are no
# spares of their own and are left out
set offset 0
array set kind_offsets {}
foreach {kind master_name} $mix {
    regsub {_\d+$} $kind {} base
    if {$base ni {tielo tiehi}} { lappend kind_offsets($base) [expr {$offset + $widths($kind) / 2}] }
    incr offset [expr {$widths($kind) + $gap}]
}
set reach_kinds [lsort [array names kind_offsets]]

# =============================================================================
# Slot search
# =============================================================================
# The free stretch nearest to a target point, searched outwards row by row,
# that holds a whole group on the site grid. Returns row index and x, or {}.

proc snap_up {x row_x0} {
    set site $::site_width
    return [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
}

proc find_slot {target_x target_y limit} {
    set best {}
    set best_distance [expr {$limit + 1}]
    for {set index 0} {$index < [llength $::rows]} {incr index} {
        lassign [lindex $::rows $index] row_y row_x0 - row_top
        set dy [expr {abs(($row_y + $row_top) / 2 - $target_y)}]
        if {$dy >= $best_distance} continue
        foreach interval [free_intervals $index] {
            lassign $interval x0 x1
            set start [snap_up $x0 $row_x0]
            if {$start + $::group_width > $x1} continue
            set want [expr {$target_x - $::group_width / 2}]
            set want [expr {max($start, min($want, $x1 - $::group_width))}]
            set want [expr {$row_x0 + (($want - $row_x0) / $::site_width) * $::site_width}]
            if {$want < $start} { set want $start }
            set distance [expr {$dy + abs($want + $::group_width / 2 - $target_x)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $index $want]
            }
        }
    }
    return $best
}

# =============================================================================
# Sample points of the standard-cell regions
# =============================================================================
# A point every SPARE_SAMPLE along each free stretch of every row stands for
# a register or gate that a later fix may start from.

set samples {}
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_y row_x0 - row_top
    set y [expr {($row_y + $row_top) / 2}]
    foreach interval [free_intervals $index] {
        lassign $interval x0 x1
        for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} { lappend samples [list $x $y] }
    }
}
if {[llength $samples] == 0} { error "spares: the rows have no free space" }

# =============================================================================
# Groups
# =============================================================================
# First on a checkerboard lattice of SPARE_PITCH, whose points lie within
# SPARE_PITCH of every point in Manhattan distance, each moved to the nearest
# free slot within half a pitch. Then one more group for each sample point
# from which a cell of some spare kind lies further than SPARE_REACH, such as
# the edges of the rows beside macros.

set die [$block getDieArea]
set groups {}
set bin_size [expr {max($pitch, $reach)}]
array set bins {}

proc add_group {index x} {
    lassign [lindex $::rows $index] row_y - - row_top
    lappend ::occupied($index) [list [expr {$x - $::gap}] [expr {$x + $::group_width + $::gap}]]
    set centre_x [expr {$x + $::group_width / 2}]
    set centre_y [expr {($row_y + $row_top) / 2}]
    lappend ::groups [list $index $x $centre_x $centre_y]
    lappend ::bins([expr {$centre_x / $::bin_size}],[expr {$centre_y / $::bin_size}]) [list $x $centre_y]
}

proc remove_last_group {} {
    lassign [lindex $::groups end] index x centre_x centre_y
    set ::groups [lrange $::groups 0 end-1]
    set ::occupied($index) [lrange $::occupied($index) 0 end-1]
    set key [expr {$centre_x / $::bin_size}],[expr {$centre_y / $::bin_size}]
    set ::bins($key) [lrange $::bins($key) 0 end-1]
}

# The largest, over the spare kinds, of the Manhattan distance from a point
# to the nearest cell of that kind; empty where no group is near
proc kind_reach {x y} {
    set bin_x [expr {$x / $::bin_size}]
    set bin_y [expr {$y / $::bin_size}]
    foreach kind $::reach_kinds { set best($kind) "" }
    for {set i [expr {$bin_x - 1}]} {$i <= $bin_x + 1} {incr i} {
        for {set j [expr {$bin_y - 1}]} {$j <= $bin_y + 1} {incr j} {
            if {![info exists ::bins($i,$j)]} continue
            foreach group $::bins($i,$j) {
                lassign $group gx gy
                set dy [expr {abs($gy - $y)}]
                foreach kind $::reach_kinds {
                    foreach offset $::kind_offsets($kind) {
                        set distance [expr {$dy + abs($gx + $offset - $x)}]
                        if {$best($kind) eq "" || $distance < $best($kind)} { set best($kind) $distance }
                    }
                }
            }
        }
    }
    set worst 0
    foreach kind $::reach_kinds {
        if {$best($kind) eq ""} { return "" }
        set worst [expr {max($worst, $best($kind))}]
    }
    return $worst
}

proc reached {x y} {
    set distance [kind_reach $x $y]
    return [expr {$distance ne "" && $distance <= $::reach}]
}

set lattice_groups 0
for {set m 0} {$m * $pitch <= [$die xMax]} {incr m} {
    for {set n 0} {$n * $pitch <= [$die yMax]} {incr n} {
        if {($m + $n) % 2} continue
        set slot [find_slot [expr {$m * $pitch}] [expr {$n * $pitch}] [expr {$pitch / 2}]]
        if {$slot eq ""} continue
        add_group {*}$slot
        incr lattice_groups
    }
}

# Samples are taken row by row from the bottom left, so the first one that
# is not reached lies at the lower left of its gap: the group aims half a
# reach up and to the right of it, and goes to the nearest slot if that does
# not reach it. A point that no group reaches stops the stage.
set fill_groups 0
foreach sample $samples {
    lassign $sample x y
    if {[reached $x $y]} continue
    set half [expr {$reach / 2}]
    set placed 0
    foreach target [list [list [expr {$x + $half}] [expr {$y + $half}] $half] [list $x $y [expr {2 * $pitch}]]] {
        set slot [find_slot {*}$target]
        if {$slot eq ""} continue
        add_group {*}$slot
        if {[reached $x $y]} { set placed 1; break }
        remove_last_group
    }
    if {!$placed} {
        error "spares: no group reaches ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) within [expr {double($reach) / $dbu}] um"
    }
    incr fill_groups
}

# =============================================================================
# Cells and connections
# =============================================================================
# Every input is tied low by the group's TIELO, so that a metal-only change
# frees it by cutting and rerouting wires. Outputs drive nets of their own
# with no load. The flop clocks from the clock port's net, so the tree
# builder takes it as a sink, and its scan input is left open until the
# chains are stitched. The gates and ties are kept from repair.

set clock_net [[$block findBTerm [env_or SPARE_CLOCK clk]] getNet]
if {$clock_net eq "NULL"} { error "spares: clock port has no net" }
set scan_enable_net "NULL"
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set scan_enable_net [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable_net eq "NULL"} { error "spares: no scan flop gives the scan enable net" }

set number 0
foreach group [lsort -integer -index 3 [lsort -integer -index 2 $groups]] {
    lassign $group index x
    lassign [lindex $rows $index] row_y - - - orient
    set label [format "%s_g%03d" $prefix $number]
    set tie_net [odb::dbNet_create $block ${label}_tie]
    $tie_net setSigType SIGNAL
    foreach {kind master_name} $mix {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${label}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        incr x [expr {$widths($kind) + $gap}]
        set cell($kind) $inst
    }
    foreach {kind master_name} $mix {
        set inst $cell($kind)
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$kind eq "flop"} {
                switch $pin {
                    CLK { $iterm connect $clock_net }
                    SE  { $iterm connect $scan_enable_net }
                    D   { $iterm connect $tie_net }
                    QN  { $iterm connect [odb::dbNet_create $block ${label}_flop_qn] }
                }
            } elseif {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                $iterm connect [odb::dbNet_create $block ${label}_${kind}_y]
            } else {
                $iterm connect $tie_net
            }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    incr number
}
global_connect

# =============================================================================
# Report
# =============================================================================
# The design-time reach: the largest Manhattan distance from a sample point
# to the nearest cell of each spare kind.

set worst 0
foreach sample $samples {
    set distance [kind_reach {*}$sample]
    if {$distance eq "" || $distance > $reach} { error "spares: a sample point is left unreached" }
    set worst [expr {max($worst, $distance)}]
}
set spare_cells [expr {$number * ([llength $mix] / 2)}]
set lines [list \
    [format "groups          %d" $number] \
    [format "lattice_groups  %d" $lattice_groups] \
    [format "fill_groups     %d" $fill_groups] \
    [format "cells           %d" $spare_cells] \
    [format "group_width_um  %.3f" [expr {double($group_width) / $dbu}]] \
    [format "pitch_um        %.2f" [expr {double($pitch) / $dbu}]] \
    [format "reach_um        %.2f" [expr {double($reach) / $dbu}]] \
    [format "worst_reach_um  %.2f" [expr {double($worst) / $dbu}]] \
    [format "samples         %d" [llength $samples]] \
    [format "blockages       %d" $blockage_count]]
foreach line $lines { puts "spares: $line" }
if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out [join $lines \n]
    foreach group $groups {
        lassign $group - - centre_x centre_y
        puts $out [format "group %.3f %.3f" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
    }
    close $out
}

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
