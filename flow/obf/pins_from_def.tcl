# =============================================================================
# pins_from_def.tcl : signal pins placed as in a given DEF
# =============================================================================
# Sourced by either level's floorplan in place of its own pin placement.
# Every signal pin takes the layer, shape and place that PIN_DEF gives it, so
# that a speed grade or revision drops into the tile where the base stands.
# A pin that the DEF lacks, or a shape that comes out elsewhere, stops the
# stage.

set def_file [open $::env(PIN_DEF)]
set in_pins 0
set name ""
array set shape {}
while {[gets $def_file line] >= 0} {
    if {[regexp {^PINS } $line]} { set in_pins 1; continue }
    if {!$in_pins} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*-\s+(\S+)\s.*\+ SPECIAL} $line]} { set name ""; continue }
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} { set name [string map {\\ ""} $name]; continue }
    if {$name eq ""} continue
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        if {[info exists shape($name)]} { error "pins: $name has more than one shape in $::env(PIN_DEF)" }
        set shape($name) [list $layer $x0 $y0 $x1 $y1]
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
        if {$orient ne "N"} { error "pins: $name is turned $orient in $::env(PIN_DEF)" }
        # The database calls DEF's FIXED FIRM
        lappend shape($name) $x $y [string map {FIXED FIRM} $status]
    }
}
close $def_file

# =============================================================================
# Placement
# =============================================================================
# The shapes are written into the database as they stand in the DEF, since a
# shape of an odd number of grid units has no centre on the grid.

set tech [$db getTech]
set placed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} continue
    set name [$bterm getName]
    if {![info exists shape($name)] || [llength $shape($name)] != 8} {
        error "pins: no placed shape for $name in $::env(PIN_DEF)"
    }
    lassign $shape($name) layer x0 y0 x1 y1 x y status
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus $status
    incr placed
}

# =============================================================================
# Check
# =============================================================================

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![info exists shape($name)]} continue
    lassign $shape($name) layer x0 y0 x1 y1 x y status
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { error "pins: $name has [llength $pins] pins" }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} { error "pins: $name has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set got  [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [[lindex $pins 0] getPlacementStatus]]
    set want [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $status]
    if {$got ne $want} { error "pins: $name came out at $got, not $want" }
}
puts "pins: $placed placed as in $::env(PIN_DEF)"
