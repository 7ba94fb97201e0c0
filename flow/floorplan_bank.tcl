# =============================================================================
# floorplan_bank.tcl : bank outline, SRAM placement, pins and taps
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set site_name   [env_or PLACE_SITE asap7sc7p5t]
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

# =============================================================================
# Cell area
# =============================================================================
# Flops count at the size of their scan twins, which replace them right after
# the floorplan.

set sram_master [env_or SRAM_MASTER fakeram_256x128]
set cell_area   0.0
set srams       {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        continue
    }
    if {[$master isBlock]} { error "unexpected macro [$inst getName] ([$master getName])" }
    if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge size suffix]} {
        set master [$db findMaster SDF${edge}x${size}_$suffix]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $srams] != 4} { error "expected four $sram_master macros, found [llength $srams]" }
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# =============================================================================
# Outline
# =============================================================================
# Two SRAM pairs stand at the west and east ends, flush with the south edge of
# the core, with the datapath column between them and a strip of rows above.
# The width follows from the utilization of the rows that remain.

set utilization [env_or CORE_UTILIZATION 0.53]
set channel     [env_or MACRO_CHANNEL 4.32]
set halo        [env_or MACRO_HALO 2.16]
set north_strip [env_or NORTH_STRIP 10.8]
set margin      [env_or CORE_MARGIN 2.16]

set sram_width  [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]

set pair_x      [snap_up [expr {2 * $sram_width + $channel + $halo}] $site_width]
set pair_y      [snap_up [expr {$sram_height + $halo}] $row_height]
set core_height [snap_up [expr {$pair_y + $north_strip}] $row_height]
set row_area    [expr {$cell_area / $utilization}]
set core_width  [snap_up [expr {($row_area + 2 * $pair_x * $pair_y) / $core_height}] [expr {2 * $site_width}]]

# A speed grade keeps the base's outline and gives its core width
if {[env_or CORE_WIDTH ""] ne ""} { set core_width $::env(CORE_WIDTH) }

set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]

# =============================================================================
# SRAMs
# =============================================================================
# Pins sit on M4 at the left edge of the macro, so the west pair is mirrored
# (MY) and the east pair upright (R0), both facing the datapath column. The
# outer macro of each pair reaches the column over its inner neighbour on M6,
# and the channel between them leaves room to climb from M4.

set west_outer [expr {$margin}]
set west_inner [expr {$margin + $sram_width + $channel}]
set east_inner [expr {$margin + $core_width - 2 * $sram_width - $channel}]
set east_outer [expr {$margin + $core_width - $sram_width}]

foreach inst $srams x [list $west_outer $west_inner $east_inner $east_outer] orient {MY MY R0 R0} {
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

# =============================================================================
# Rows and taps
# =============================================================================

set tap_cell [env_or TAP_CELL TAPCELL_ASAP7_75t_R]
tapcell -distance [env_or TAP_DISTANCE 25] \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "floorplan: rows %.1f um2, utilization %.1f%%" $free_area [expr {100 * $cell_area / $free_area}]]

# =============================================================================
# Pins
# =============================================================================
# All signal pins face the spine on the north edge, above the datapath column:
# ingress in the western half towards the crossbar, drain in the eastern half
# towards the AXI master, and clock, reset and scan in the free slots.

set column_west [expr {$margin + $pair_x}]
set column_east [expr {$margin + $core_width - $pair_x}]
set column_mid  [expr {($column_west + $column_east) / 2}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

set ingress_pins [port_names {in_valid in_marker in_row* in_data* in_credit}]
set drain_pins   [port_names {drain_credit drain_valid drain_data*}]
set other_pins   [port_names {clk rst_n scan_en scan_in* scan_out*}]

# A group that outgrows its half of the column spreads outwards, over the SRAMs.
set pin_pitch    [expr {[env_or PIN_SLOT_PITCH 0.096] * 1.25}]
set ingress_west [expr {max($margin, min($column_west, $column_mid - [llength $ingress_pins] * $pin_pitch))}]
set drain_east   [expr {min($margin + $core_width, max($column_east, $column_mid + [llength $drain_pins] * $pin_pitch))}]

# A revision that keeps the base bank's pins takes each from its floorplan
# (PIN_DEF).
if {[env_or PIN_DEF ""] ne ""} {
    source [file join [file dirname [info script]] obf pins_from_def.tcl]
} else {
    set_io_pin_constraint -pin_names $ingress_pins -region [format "top:%.3f-%.3f" $ingress_west $column_mid] -group -order
    set_io_pin_constraint -pin_names $drain_pins   -region [format "top:%.3f-%.3f" $column_mid $drain_east] -group -order
    set_io_pin_constraint -pin_names $other_pins   -region [format "top:%.3f-%.3f" $ingress_west $drain_east]

    place_pins -hor_layers [env_or PIN_LAYER_HORIZONTAL M4] -ver_layers [env_or PIN_LAYER_VERTICAL M5] \
        -exclude left:* -exclude right:* -exclude bottom:*
}

# =============================================================================
# Results
# =============================================================================

run_hook floorplan_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
