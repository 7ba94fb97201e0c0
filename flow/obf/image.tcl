# =============================================================================
# image.tcl : picture of the placed top, drawn from its DEF
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS)     { read_lef $lef }
foreach lef $::env(MACRO_LEFS)  { read_lef $lef }
read_def $::env(IN_DEF)

# Cells are under a pixel at this size, so their density is drawn as a heat
# map over the macros, pins and signal wires, and the grid is left out.
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement GridX 5
    gui::set_heatmap Placement GridY 5
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Shape Types/*" visible true
    save_image -width 1400 $::env(OUT_IMAGE)
}
gui::show $view false
