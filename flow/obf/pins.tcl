# =============================================================================
# pins.tcl : pin sides of obf
# =============================================================================
# Sourced by floorplan.tcl, whose outline figures it uses.

proc bounds {name} {
    set box [[$::block findInst $name] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

proc chain_ports {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

set hor_layers [env_or PIN_LAYERS_HORIZONTAL {M4 M6}]
set ver_layers [env_or PIN_LAYERS_VERTICAL {M5 M7}]
set clearance  1.0

lassign [bounds u_bank1] - - bank1_right -
lassign [bounds u_bank2] bank2_left - bank2_right -
lassign [bounds u_bank3] bank3_left - bank3_right -

# =============================================================================
# Lanes
# =============================================================================
# West edge beside the crossbar, above u_bank1

set_io_pin_constraint -pin_names [port_names {lane_valid* lane_row* lane_data* lane_ready*}] \
    -region [format "left:%.3f-%.3f" [expr {$spine_bottom + $clearance}] [expr {$die_height - $clearance}]]

# =============================================================================
# AXI4 write master
# =============================================================================
# East edge below the notch, beside the staging SRAMs

set_io_pin_constraint -pin_names [port_names m_axi_*] \
    -region [format "right:%.3f-%.3f" $clearance [expr {$notch_y - $clearance}]]

# =============================================================================
# South edge
# =============================================================================
# Clocks, resets and the scan enable leave through the channel nearest the
# middle. Each bank's chains use the opening beside it, the top's chains the
# two channels, and APB with the APB chain the foot of the drain column.

set channel1 [format "bottom:%.3f-%.3f" [expr {$bank1_right + $clearance}] [expr {$bank2_left - $clearance}]]
set channel2 [format "bottom:%.3f-%.3f" [expr {$bank2_right + $clearance}] [expr {$bank3_left - $clearance}]]
set column   [format "bottom:%.3f-%.3f" [expr {$bank3_right + $clearance}] [expr {$die_width - $clearance}]]

set_io_pin_constraint -region $channel2 -pin_names [port_names {clk rst_n pclk presetn scan_en}]
set_io_pin_constraint -region $channel1 -pin_names [concat [chain_ports 0 19] [chain_ports 40 47]]
set_io_pin_constraint -region $channel2 -pin_names [concat [chain_ports 20 29] [chain_ports 48 55]]
set_io_pin_constraint -region $column   -pin_names [concat [chain_ports 30 39] [chain_ports 56 56] [port_names apb_*]]

# =============================================================================
# Shrink command
# =============================================================================
# The pin placer takes only the outer edges, so these pins are placed one by
# one on tracks, half on each inner edge of the notch, starting near its
# corner. Each lies wholly inside the die and reaches its edge.

set shrink_ports [port_names shrink_*]
set half         [expr {([llength $shrink_ports] + 1) / 2}]
set pin_length   [env_or NOTCH_PIN_LENGTH 0.4]
set pin_step     0.48
set corner_space 2.0
set hor_layer    [lindex $hor_layers 0]
set ver_layer    [lindex $ver_layers 0]
set hor_tracks   [[$block findTrackGrid [[$db getTech] findLayer $hor_layer]] getGridY]
set ver_tracks   [[$block findTrackGrid [[$db getTech] findLayer $ver_layer]] getGridX]
set hor_width    [um [[[$db getTech] findLayer $hor_layer] getWidth]]
set ver_width    [um [[[$db getTech] findLayer $ver_layer] getWidth]]

proc next_track {value tracks} {
    set target [expr {round($value * $::dbu)}]
    foreach track $tracks {
        if {$track >= $target} { return [um $track] }
    }
    error "no track at or beyond $value um"
}

set index 0
foreach name $shrink_ports {
    if {$index < $half} {
        set y [next_track [expr {$notch_y + $corner_space + $index * $pin_step}] $hor_tracks]
        place_pin -pin_name $name -layer $hor_layer \
            -location [list [expr {$notch_x - $pin_length / 2}] $y] -pin_size [list $pin_length $hor_width]
    } else {
        set x [next_track [expr {$notch_x + $corner_space + ($index - $half) * $pin_step}] $ver_tracks]
        place_pin -pin_name $name -layer $ver_layer \
            -location [list $x [expr {$notch_y - $pin_length / 2}]] -pin_size [list $ver_width $pin_length]
    }
    incr index
}

# =============================================================================
# Constrained pins
# =============================================================================

place_pins -hor_layers $hor_layers -ver_layers $ver_layers -corner_avoidance 2.0
