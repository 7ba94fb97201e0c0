# =============================================================================
# floorplan.tcl : L-shaped die, banks, staging SRAMs, taps and pins
# =============================================================================

source [file join [file dirname [info script]] .. load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

set site_name  [env_or PLACE_SITE asap7sc7p5t]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# =============================================================================
# Outline
# =============================================================================
# The die is a 2:1 rectangle less its northeast quarter, which is left to the
# index-fetch unit. It is drawn as a polygon rather than a rectangle with the
# quarter blocked, so that the abstract handed to the tile is an L and the
# unit can abut the NoC router inside the notch. The lower half holds the row
# of three banks and the spine, so the bank's height and the spine set the
# width, unless the bank row with its channels and the drain column is wider.

set bank_master [env_or BANK_MASTER obf_bank]
set sram_master [env_or SRAM_MASTER fakeram7_64x256]
set margin      [env_or CORE_MARGIN 1.08]
set spine_min   [env_or SPINE_MIN 30.0]
set channel     [env_or CHANNEL 10.8]
set drain_min   [env_or DRAIN_MIN 56.0]
set halo        [env_or MACRO_HALO 2.16]

set bank_cell   [$db findMaster $bank_master]
set bank_width  [um [$bank_cell getWidth]]
set bank_height [um [$bank_cell getHeight]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]

set width_by_height [expr {4 * ($bank_height + $spine_min + 2 * $margin)}]
set width_by_row    [expr {3 * $bank_width + 2 * $channel + $drain_min + 2 * $margin}]
set die_width  [snap_up [expr {max($width_by_height, $width_by_row)}] [expr {4 * $row_height}]]
set die_height [expr {$die_width / 2}]
set notch_x    [expr {$die_width / 2}]
set notch_y    [expr {$die_height / 2}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height] \
    -core_area [list $margin $margin \
                     [expr {$die_width - $margin}] $margin \
                     [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
                     [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                     [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
                     $margin [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set spine_bottom [expr {$margin + $bank_height}]
set spine_top    [expr {$notch_y - $margin}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, spine %.3f um" \
    $die_width $die_height $notch_x $notch_y [expr {$spine_top - $spine_bottom}]]
puts [format "floorplan: bounding box %.1f um2, L %.1f um2" \
    [expr {$die_width * $die_height}] [expr {0.75 * $die_width * $die_height}]]

# =============================================================================
# Banks
# =============================================================================
# u_bank1 to u_bank3 stand on the south edge with their pins north, facing the
# spine. u_bank0 is mirrored (MX) against the north edge and the notch, so its
# pins face south onto the spine and the crossbar lies west of it.

set banks [instances_of $bank_master]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} { error "expected u_bank0 to u_bank3, found: $banks" }

set x $margin
foreach name {u_bank1 u_bank2 u_bank3} {
    place_macro -macro_name $name -location [list [snap $x $site_width] $margin] -orientation R0
    set x [expr {$x + $bank_width + $channel}]
}
set drain_left [expr {$x - $channel}]

set upper_x [snap [expr {$notch_x - $margin - $bank_width}] $site_width]
set upper_y [snap [expr {$die_height - $margin - $bank_height}] $row_height]
place_macro -macro_name u_bank0 -location [list $upper_x $upper_y] -orientation MX

# =============================================================================
# Staging SRAMs
# =============================================================================
# Both SRAMs stand in the drain column beside u_bank3, mirrored (MY) so that
# their pins face east, towards the AXI logic between them and the east edge.

set srams [instances_of $sram_master]
if {[llength $srams] != 2} { error "expected two $sram_master macros, found: $srams" }

set sram_x [snap_up [expr {$drain_left + $halo}] $site_width]
set y $margin
foreach name $srams {
    place_macro -macro_name $name -location [list $sram_x [snap_up $y $row_height]] -orientation MY
    set y [expr {[snap_up $y $row_height] + $sram_height + [env_or SRAM_GAP 0.54]}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}

# =============================================================================
# Rows and taps
# =============================================================================
# Row pieces narrower than ROW_MIN_WIDTH are dropped, since they would get no
# tap. That leaves the channels between banks and the gaps between macros
# without cells.

set tap_cell [env_or TAP_CELL TAPCELL_ASAP7_75t_R]
tapcell -distance [env_or TAP_DISTANCE 25] \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width [env_or ROW_MIN_WIDTH 14.0]

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "floorplan: rows %.1f um2" $row_area]

# =============================================================================
# Pins
# =============================================================================
# A speed grade takes every pin from the base top's floorplan (PIN_DEF).

if {[env_or PIN_DEF ""] ne ""} {
    source [file join [file dirname [info script]] pins_from_def.tcl]
} else {
    source [file join [file dirname [info script]] pins.tcl]
}

# =============================================================================
# Results
# =============================================================================

run_hook floorplan_post
write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)
