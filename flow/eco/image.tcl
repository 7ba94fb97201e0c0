# =============================================================================
# image.tcl : picture of a changed bank with the change's cells marked
# =============================================================================
# Reads the changed bank's routed DEF and the list of cells that the change
# added, moved and resized (flow/eco/count_moves.py --report). Signal wires
# are left out so that the cells show; added cells are drawn in the first
# highlight colour, moved cells in the second and resized cells in the third.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS)    { read_lef $lef }
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set groups {added 0 moved 1 resized 2}
set marked {added {} moved {} resized {}}
set handle [open $::env(MOVES_CELLS)]
foreach line [split [read $handle] "\n"] {
    lassign $line kind name
    if {![dict exists $groups $kind]} continue
    if {[$block findInst $name] eq "NULL"} { error "image: $kind cell $name is not in $::env(IN_DEF)" }
    dict lappend marked $kind $name
}
close $handle
foreach kind {added moved resized} {
    puts "image: [llength [dict get $marked $kind]] $kind cells marked"
}

set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach kind {added moved resized} {
        foreach name [dict get $marked $kind] { gui::highlight_inst $name [dict get $groups $kind] }
    }
    save_image -width 1400 $::env(OUT_IMAGE)
}
gui::show $view false
