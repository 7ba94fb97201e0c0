# =============================================================================
# eco_image.tcl : changed top with its used spares and rerouted nets
# =============================================================================
# The spare cells that the change list names are drawn in the first
# highlight colour and the rerouted nets in the second, once over the whole
# top and once over the changed area with a margin.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS)    { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc table_column {file column} {
    set values {}
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        if {$line ne ""} { lappend values [lindex [split $line "\t"] $column] }
    }
    close $handle
    return [lsort -unique $values]
}

set cells {}
foreach name [table_column $::env(CHANGES) 0] {
    if {![regexp {^spare_g} $name]} continue
    if {[$block findInst $name] eq "NULL"} { error "image: $name is not in $::env(IN_DEF)" }
    lappend cells $name
}
set nets [table_column $::env(REROUTED) 0]
foreach name $nets {
    if {[$block findNet $name] eq "NULL"} { error "image: net $name is not in $::env(IN_DEF)" }
}
puts "image: [llength $cells] spare cells and [llength $nets] nets marked"

# Changed area: every cell on a rerouted net
set area {}
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set margin [expr {10 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $area {lindex $box 0}]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $area {lindex $box 1}]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $area {lindex $box 2}]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $area {lindex $box 3}]] + $margin) / double($dbu)}]
# Square, so that a tall change keeps its neighbours in view
set half [expr {max($x1 - $x0, $y1 - $y0) / 2.0}]
set xc [expr {($x0 + $x1) / 2.0}]
set yc [expr {($y0 + $y1) / 2.0}]
set x0 [expr {$xc - $half}]; set x1 [expr {$xc + $half}]
set y0 [expr {$yc - $half}]; set y1 [expr {$yc + $half}]
puts [format "image: changed area %.1f %.1f %.1f %.1f um" $x0 $y0 $x1 $y1]

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach name $nets  { gui::highlight_net $name 1 }
    foreach name $cells { gui::highlight_inst $name 0 }
    gui::fit
    save_image -width 1400 $::env(OUT_IMAGE)
    save_image -area [list $x0 $y0 $x1 $y1] -width 900 $::env(OUT_ZOOM)
}
gui::show $view false
