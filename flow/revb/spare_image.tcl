# =============================================================================
# spare_image.tcl : picture of a level with its spare groups marked
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS)     { read_lef $lef }
foreach lef $::env(MACRO_LEFS)  { read_lef $lef }
read_def $::env(IN_DEF)

# Signal wires are left out so that the spares show. They are highlighted in
# one colour.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/*" visible true
    select -type Inst -name "spare_g*" -highlight 0
    save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400}] $::env(OUT_IMAGE)
}
gui::show $view false
