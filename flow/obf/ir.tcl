# =============================================================================
# ir.tcl : static drop of the top grid from its M9 bumps
# =============================================================================
# Bumps stand on a square grid over the die, VDD and VSS in a checkerboard,
# each centred on an M9 strap of its net. A bump feeds every strap of its
# net under its pad at three points, since M9 is thin and one point would
# overstate the drop near it. The points are written out for sign-off's
# power sources.

source [file join [file dirname [info script]] .. load.tcl]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# =============================================================================
# Power
# =============================================================================
# Cells by the default activity, banks and SRAMs by their estimates

set_power_activity -input -activity [env_or INPUT_ACTIVITY 0.1]
set bank_power [env_or BANK_POWER_W 0.030]
set sram_power [env_or SRAM_POWER_W 0.004]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [env_or BANK_MASTER obf_bank]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $bank_power
    } elseif {$master eq [env_or SRAM_MASTER fakeram7_64x256]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }
}
report_power > $reports/ir_power.rpt

# =============================================================================
# Bumps
# =============================================================================

set pitch [expr {round([env_or BUMP_PITCH 43.2] * $dbu)}]
set pad   [expr {round([env_or BUMP_PAD 16.0] * $dbu)}]
set die   [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]

proc inside {x y outline} {
    set crossings 0
    foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $a x0 y0
        lassign $b x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
            incr crossings
        }
    }
    return [expr {$crossings % 2}]
}

proc m9_straps {net_name} {
    set boxes {}
    foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set points [open $reports/bumps.csv w]
puts $points "net,layer,x_um,y_um"
foreach net {VDD VSS} { set straps($net) [m9_straps $net] }

# A bump's nominal place moves onto the centre of the nearest strap of its
# net, so the pad sits on that strap.
set row 0
for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch; incr row} {
    set column 0
    for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch; incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set best ""
        foreach strap $straps($net) {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {$y - $pad / 2 < $y0 || $y + $pad / 2 > $y1} continue
            if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
        }
        if {$best eq "" || abs($best - $x) > $pitch / 2} continue
        set half [expr {$pad / 2}]
        set covered 1
        foreach dx [list -$half $half] {
            foreach dy [list -$half $half] {
                set covered [expr {$covered && [inside [expr {$best + $dx}] [expr {$y + $dy}] $outline]}]
            }
        }
        if {!$covered} continue
        foreach strap $straps($net) {
            lassign $strap x0 y0 x1 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {abs($centre - $best) > $half || $y - $half < $y0 || $y + $half > $y1} continue
            foreach py [list [expr {$y - $half / 2}] $y [expr {$y + $half / 2}]] {
                lappend sources($net) [list $centre $py]
                puts $points [format "%s,M9,%.3f,%.3f" $net [expr {double($centre) / $dbu}] [expr {double($py) / $dbu}]]
            }
        }
    }
}
close $points

# =============================================================================
# Analysis
# =============================================================================

set supply [env_or SUPPLY_VOLTAGE 0.63]
foreach net {VDD VSS} {
    if {![info exists sources($net)]} { error "ir: no bump lands on an M9 strap of $net" }
    set file $reports/ir_$net.src
    set out [open $file w]
    foreach point $sources($net) {
        lassign $point px py
        puts $out [format "%.3f, %.3f, 1, %.3f" [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] \
            [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $out
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -vsrc $file -error_file $reports/ir_$net.errors -voltage_file $reports/ir_$net.csv
}
