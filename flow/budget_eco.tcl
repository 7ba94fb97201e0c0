# =============================================================================
# budget_eco.tcl : bank port budgets met on the routed top
# =============================================================================
# The top's repair sees only its own slack, so a path between a bank pin and
# a top register can pass sign-off and still leave the bank less than its
# budget. Each bank pin is measured as the boundary check measures it, on
# one side a session (BUDGET_SIDE). On the latest side every buffer and
# inverter on the pin's worst path is upsized; on the earliest side a buffer
# is put between the pin and the top's first cell on its shortest path.
# Rounds repeat until every pin keeps BUDGET_MARGIN_PS within its budget.
# Only changed cells and their neighbours move, and only the nets at their
# pins are routed again.

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set side    [env_or BUDGET_SIDE max]
set margin  [env_or BUDGET_MARGIN_PS 30]
set rounds  [env_or BUDGET_ROUNDS 4]
set period  [get_property [get_clocks clk] period]
set spef    [file rootname $::env(OUT_DB)].spef

# =============================================================================
# Budgets
# =============================================================================
# One line a pattern: DIRECTION PATTERN LEAST_PS MOST_PS (the boundary
# check's budget file).

if {$side ni {max min}} { error "budget_eco: BUDGET_SIDE must be max or min, not $side" }

set budgets {}
set handle [open $::env(BOUNDARY_BUDGETS)]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} { error "budget_eco: budget line not understood: $line" }
    lappend budgets $line
}
close $handle

proc budget_of {direction name} {
    set found ""
    foreach entry $::budgets {
        lassign $entry kind pattern least most
        if {$kind ne $direction} continue
        if {$pattern eq "*" ? $found eq "" : [string match $pattern $name]} {
            set found [expr {$::side eq "max" ? $most : $least}]
        }
    }
    if {$found eq ""} { error "budget_eco: no budget for $direction $name" }
    return $found
}

proc pick {values pick} {
    set found ""
    foreach value $values {
        if {$value eq "" || abs($value) > 1e6} continue
        if {$found eq "" || ($pick eq "max" ? $value > $found : $value < $found)} { set found $value }
    }
    return $found
}

set banks {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $::env(BANK_MASTER)} { lappend banks [get_full_name $inst] }
}
if {[llength $banks] == 0} { error "budget_eco: no instance of $::env(BANK_MASTER)" }

# Bank pins whose margin is below the target
proc short_pins {} {
    global banks period margin side
    set found {}
    foreach bank $banks {
        set clock [get_pins $bank/clk]
        set reference [expr {([get_property $clock arrival_min_rise] + [get_property $clock arrival_max_rise]) / 2.0 \
            + $::env(BOUNDARY_BANK_MEAN_PS)}]
        foreach pin [concat [get_pins -of_objects [get_cells $bank] -filter "direction == input"] \
                            [get_pins -of_objects [get_cells $bank] -filter "direction == output"]] {
            set direction [get_property $pin direction]
            set name [get_property $pin lib_pin_name]
            if {[regsub {\[.*$} $name {}] in {clk scan_en}} continue
            if {$side eq "max" && $direction eq "input"} {
                set arrival [pick [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
                set value [expr {$arrival eq "" ? "" : $arrival - $reference}]
            } elseif {$side eq "max"} {
                set required [pick [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] min]
                set value [expr {$required eq "" ? "" : $period + $reference - $required}]
            } elseif {$direction eq "input"} {
                set arrival [pick [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
                set value [expr {$arrival eq "" ? "" : $arrival - $reference}]
            } else {
                set required [pick [list [get_property $pin required_min_rise] [get_property $pin required_min_fall]] max]
                set value [expr {$required eq "" ? "" : $reference - $required}]
            }
            if {$value eq ""} continue
            set budget [budget_of $direction $name]
            set left [expr {$side eq "max" ? $budget - $value : $value - $budget}]
            if {$left < $margin} { lappend found [list [get_full_name $pin] $direction $left] }
        }
    }
    return $found
}

# Buffers and inverters of the top on the worst path through a pin. The path
# is listed from its endpoint, so an output's top side comes before the pin
# and an input's after it.
proc path_cells {pin direction} {
    set cells {}
    set path [[lindex [find_timing_paths -through [get_pins $pin] -path_delay $::side -group_path_count 1] 0] path]
    set beyond [expr {$direction eq "output"}]
    foreach point [$path pins] {
        set name [get_full_name $point]
        if {$name eq $pin} { set beyond [expr {!$beyond}]; continue }
        if {!$beyond} continue
        set cell [get_cells -of_objects $point]
        if {[regexp {^(INV|BUF)x} [get_property $cell ref_name]]} { lappend cells [get_full_name $cell] }
    }
    return [lsort -unique $cells]
}

# The next stronger cell of the same kind and threshold voltage
set stronger {
    INVx1 INVx3  INVx2 INVx4  INVx3 INVx6  INVx4 INVx8  INVx5 INVx8  INVx6 INVx11  INVx8 INVx13
    BUFx2 BUFx4  BUFx3 BUFx6f  BUFx4 BUFx8  BUFx4f BUFx8  BUFx5 BUFx8  BUFx6f BUFx12f  BUFx8 BUFx12f
}

proc upsize {name} {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[RLS]+)$} $master -> kind suffix]} { return 0 }
    if {![dict exists $::stronger $kind]} { return 0 }
    set target [get_lib_cells [dict get $::stronger $kind]$suffix]
    if {$target eq ""} { return 0 }
    replace_cell [get_cells $name] $target
    puts "budget_eco: $name $master -> [dict get $::stronger $kind]$suffix"
    return 1
}

# A buffer at the load of a bank output on its shortest path, or at a bank
# input, which delays that pin's paths alone
proc delay {pin direction round} {
    if {$direction eq "input"} {
        set load [get_pins $pin]
    } else {
        set load ""
        set path [[lindex [find_timing_paths -through [get_pins $pin] -path_delay min -group_path_count 1] 0] path]
        set previous ""
        foreach point [$path pins] {
            if {[get_full_name $point] eq $pin} { set load $previous; break }
            set previous $point
        }
        if {$load eq ""} { return 0 }
    }
    set name budget_[regsub -all {[^A-Za-z0-9]} [get_full_name $load] _]_$round
    insert_buffer -load_pins $load -buffer_cell [get_lib_cells $::env(BUDGET_DELAY_CELL)] -buffer_name $name -net_name ${name}_net
    puts "budget_eco: $::env(BUDGET_DELAY_CELL) $name before [get_full_name $load]"
    return 1
}

# =============================================================================
# Repair
# =============================================================================
# Fillers come out so that the wider cells find room, and cells that keep
# their master stay locked through legalization.

extract_for_timing $spef
set first [short_pins]
set report [open $reports/$::env(BUDGET_STAGE)_pins.txt w]
foreach entry $first { puts $report [format "before %-32s %-6s %7.1f" {*}$entry] }

remove_fillers
set kept {}
foreach inst [$block getInsts] {
    dict set kept [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set before [$net getName] [lsort $pins]
}
global_route -start_incremental

set resized 0
for {set round 1} {$round <= $rounds} {incr round} {
    set pins [expr {$round == 1 ? $first : [short_pins]}]
    if {[llength $pins] == 0} break
    set changed 0
    foreach entry $pins {
        lassign $entry pin direction left
        if {$side eq "max"} {
            foreach cell [path_cells $pin $direction] { incr changed [upsize $cell] }
        } else {
            incr changed [delay $pin $direction $round]
        }
    }
    puts "budget_eco: round $round, [llength $pins] pins short of the margin, $changed cells changed"
    incr resized $changed
    if {$changed == 0} break
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kept $name]} continue
    lassign [dict get $kept $name] master status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set rebuilt 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $before [$net getName]]} continue
    set pins {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    if {[lsort $pins] eq [dict get $before [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rebuilt
}
puts "budget_eco: $resized cells changed, $rebuilt nets rebuilt"
global_route -end_incremental

detailed_route -output_drc $reports/$::env(BUDGET_STAGE)_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement [env_or FILL_CELLS "FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R"]
global_connect
check_placement -verbose

set markers 0
if {[file exists $reports/$::env(BUDGET_STAGE)_drc.rpt]} {
    set file [open $reports/$::env(BUDGET_STAGE)_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "budget_eco: $markers violations left"
puts "budget_eco: [check_antennas -report_file $reports/$::env(BUDGET_STAGE)_antenna.rpt] antenna violations"

write_db  $::env(OUT_DB)
write_def $::env(OUT_DEF)

# =============================================================================
# Pins after the repair
# =============================================================================

extract_for_timing $spef
set last [short_pins]
foreach entry $last { puts $report [format "after  %-32s %-6s %7.1f" {*}$entry] }
close $report
puts "budget_eco: [llength $first] pins short of $margin ps before, [llength $last] after"
foreach entry $last {
    if {[lindex $entry 2] < 0} { error "budget_eco: [lindex $entry 0] still misses its budget by [format %.1f [expr {-[lindex $entry 2]}]] ps" }
}
