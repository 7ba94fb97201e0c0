# =============================================================================
# lef_check.tcl : a block's LEF read back against its DEF
# =============================================================================

# The scratch design is the routed DEF cut to its die area and pins, so it
# needs no cell LEFs. The block's LEF is read as a macro beside it.
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
read_def $::env(CHECK_DEF)

set db      [ord::get_db]
set layout  [ord::get_db_block]
set dbu     [$layout getDbUnitsPerMicron]
set report  [open $::env(CHECK_REPORT) w]
set failed  0

proc finding {check text} {
    puts $::report "FAIL $check: $text"
    incr ::failed
}

proc passed {check text} {
    puts $::report "PASS $check: $text"
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc box_text {box} { join [lmap value $box { um $value }] " " }

# =============================================================================
# Geometry
# =============================================================================
# Rectangles are {x1 y1 x2 y2} in database units. A rectangle is judged on the
# grid that its own edges and the outline's corners make, one point in the
# middle of each cell.

proc inside_outline {x y} {
    set count 0
    foreach {x1 y1 x2 y2} $::edges {
        if {$x1 == $x2 && $x1 > $x && min($y1, $y2) <= $y && $y < max($y1, $y2)} { incr count }
    }
    expr {$count % 2 == 1}
}

proc grid_cells {boxes} {
    set xs $::outline_xs
    set ys $::outline_ys
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set cells {}
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            lappend cells [list $xa $ya $xb $yb]
        }
    }
    return $cells
}

proc covers {box x y} {
    lassign $box x1 y1 x2 y2
    expr {$x1 < $x && $x < $x2 && $y1 < $y && $y < $y2}
}

# Area of a rectangle outside the L, split into the notch and the rest
proc outside_area {box} {
    set notch 0.0
    set beyond 0.0
    foreach cell [grid_cells [list $box]] {
        lassign $cell xa ya xb yb
        set x [expr {($xa + $xb) / 2.0}]
        set y [expr {($ya + $yb) / 2.0}]
        if {![covers $box $x $y] || [inside_outline $x $y]} continue
        set area [expr {double($xb - $xa) * ($yb - $ya) / $::dbu / $::dbu}]
        if {[covers $::die_box $x $y]} {
            set notch [expr {$notch + $area}]
        } else {
            set beyond [expr {$beyond + $area}]
        }
    }
    list $notch $beyond
}

# Area of the L that none of the rectangles covers
proc uncovered_area {boxes} {
    set area 0.0
    foreach cell [grid_cells $boxes] {
        lassign $cell xa ya xb yb
        set x [expr {($xa + $xb) / 2.0}]
        set y [expr {($ya + $yb) / 2.0}]
        if {![inside_outline $x $y]} continue
        set hit 0
        foreach box $boxes { if {[covers $box $x $y]} { set hit 1; break } }
        if {!$hit} { set area [expr {$area + double($xb - $xa) * ($yb - $ya) / $::dbu / $::dbu}] }
    }
    return $area
}

# =============================================================================
# Outline of the DEF
# =============================================================================

set points {}
foreach point [[$layout getDieAreaPolygon] getPoints] {
    if {![llength $points] || $point ne [lindex $points end]} { lappend points $point }
}
if {[lindex $points 0] eq [lindex $points end]} { set points [lrange $points 0 end-1] }

set edges      {}
set outline_xs {}
set outline_ys {}
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lappend edges {*}$point {*}$next
    lappend outline_xs [lindex $point 0]
    lappend outline_ys [lindex $point 1]
}
set outline_xs [lsort -integer -unique $outline_xs]
set outline_ys [lsort -integer -unique $outline_ys]
set die_box    [list [lindex $outline_xs 0] [lindex $outline_ys 0] [lindex $outline_xs end] [lindex $outline_ys end]]
lassign $die_box die_x die_y die_right die_top
set die_width  [expr {$die_right - $die_x}]
set die_height [expr {$die_top - $die_y}]

# =============================================================================
# The LEF's macro, placed once in the scratch design
# =============================================================================
# The instance sits at the die's corner, unturned, so that the master's shapes
# and the DEF's share one frame.

set master [$db findMaster $::env(MACRO)]
if {$master eq "NULL"} {
    finding outline "$::env(CHECK_LEF) has no macro $::env(MACRO)"
    close $report
    exit 1
}
set inst [odb::dbInst_create $layout $master u_$::env(MACRO)]
$inst setOrient R0
$inst setLocation $die_x $die_y
$inst setPlacementStatus PLACED

proc placed {box} {
    list [expr {[$box xMin] + $::die_x}] [expr {[$box yMin] + $::die_y}] \
         [expr {[$box xMax] + $::die_x}] [expr {[$box yMax] + $::die_y}]
}

# =============================================================================
# Outline
# =============================================================================

set bbox [$inst getBBox]
set inst_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height || $inst_box ne $die_box} {
    finding outline "macro [um [$master getWidth]] x [um [$master getHeight]] um at [box_text $inst_box],\
        DEF box [um $die_width] x [um $die_height] um at [box_text $die_box]"
} else {
    passed outline "[um $die_width] x [um $die_height] um, the DEF's box, [llength $points] corners in the DEF"
}

# =============================================================================
# Obstructions and overlap shapes
# =============================================================================

set by_layer [dict create]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        finding inside "an obstruction without a layer at [box_text [placed $box]]"
        continue
    }
    dict lappend by_layer [$layer getName] [placed $box]
}

set outside 0
foreach {layer boxes} $by_layer {
    foreach box $boxes {
        lassign [outside_area $box] notch beyond
        if {$notch > 0} {
            finding notch "$layer [box_text $box] covers [format %.3f $notch] um2 of the notch"
            incr outside
        }
        if {$beyond > 0} {
            finding inside "$layer [box_text $box] reaches [format %.3f $beyond] um2 beyond the box"
            incr outside
        }
    }
}
set shape_count [tcl::mathop::+ 0 {*}[lmap {layer boxes} $by_layer { llength $boxes }]]
if {!$outside} { passed notch "$shape_count shapes on [dict size $by_layer] layers, all inside the L" }

# Every layer that the abstract obstructs, the overlap layer and the layers
# named by the caller must cover the L whole.
set required [concat OVERLAP [expr {[info exists ::env(CHECK_LAYERS)] ? $::env(CHECK_LAYERS) : ""}]]
set gaps 0
foreach layer [lsort -unique [concat [dict keys $by_layer] $required]] {
    set boxes [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : {}}]
    set open [uncovered_area $boxes]
    if {$open > 0} {
        finding cover "$layer leaves [format %.3f $open] um2 of the L uncovered ([llength $boxes] shapes)"
        incr gaps
    }
}
if {!$gaps} { passed cover "OVERLAP and every obstructed layer cover the L" }

# =============================================================================
# Pins
# =============================================================================
# Each pin of the DEF must be a pin of the macro with the same direction and
# the same shapes on the same layers, and inside the L.

proc shape_text {shapes} {
    join [lmap shape $shapes { concat [lindex $shape 0] [box_text [lrange $shape 1 end]] }] ", "
}

set pin_faults 0
set pin_count  0
foreach bterm [$layout getBTerms] {
    incr pin_count
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        finding pins "$name of the DEF is not in the LEF"
        incr pin_faults
        continue
    }
    set wanted {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend found [list [[$box getTechLayer] getName] {*}[placed $box]] }
    }
    set wanted [lsort $wanted]
    set found  [lsort $found]
    if {$wanted ne $found} {
        finding pins "$name: DEF [shape_text $wanted], LEF [shape_text $found]"
        incr pin_faults
    }
    if {[$bterm getIoType] ne [$mterm getIoType]} {
        finding pins "$name: [$bterm getIoType] in the DEF, [$mterm getIoType] in the LEF"
        incr pin_faults
    }
    foreach shape $found {
        lassign [outside_area [lrange $shape 1 end]] notch beyond
        if {$notch > 0 || $beyond > 0} {
            finding pins "$name: [lindex $shape 0] [box_text [lrange $shape 1 end]] lies outside the L"
            incr pin_faults
        }
    }
}
foreach mterm [$master getMTerms] {
    if {[$layout findBTerm [$mterm getName]] eq "NULL"} {
        finding pins "[$mterm getName] of the LEF is not in the DEF"
        incr pin_faults
    }
}
if {!$pin_count} {
    finding pins "the DEF has no pins"
} elseif {!$pin_faults} {
    passed pins "$pin_count pins of the DEF, each in the LEF with its layers and shapes"
}

close $report
puts "lef check: $failed findings, report $::env(CHECK_REPORT)"
if {$failed} { exit 1 }
