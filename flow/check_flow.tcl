# =============================================================================
# check_flow.tcl : constraints, macros and supplies of a placed block
# =============================================================================

# Queries report what they miss while the constraints are read
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [::checked_@ {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "@ $args" }
        return $found
    }]
}

source [file join [file dirname [info script]] load.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]
set failed 0

proc finding {check text} {
    puts $::report "FAIL $check: $text"
    incr ::failed
}

proc passed {check text} {
    puts $::report "PASS $check: $text"
}

# =============================================================================
# Constraints
# =============================================================================

foreach miss $::unmatched { finding sdc "matches nothing: $miss" }
if {![llength $::unmatched]} { passed sdc "every name in $::env(SDC_FILE) matches" }

with_output_to_variable text {
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks]
}
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*$|STA-1122}]
if {!$clean || [llength $lines]} {
    finding constrained "check_setup:\n    [join $lines "\n    "]"
} else {
    passed constrained "check_setup is clean"
}

# =============================================================================
# Macros
# =============================================================================
# Inside the core, on the manufacturing grid, fixed, apart from each other and
# turned so that their pins (left edge when upright) face the core's middle.

set core      [$block getCoreArea]
set middle    [expr {([$core xMin] + [$core xMax]) / 2}]
set grid      [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { finding macros "no macro in the design" }
set before $failed

foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding macros "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding macros "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        finding macros "$name is off the manufacturing grid"
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {!($orient eq "R0" && $centre > $middle) && !($orient eq "MY" && $centre < $middle)} {
        finding macros "$name ($orient) turns its pins away from the core's middle"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            finding macros "$name overlaps [$other getName]"
        }
    }
}

if {$failed == $before} { passed macros "[llength $macros] macros inside the core, apart and facing it" }

if {[catch {check_placement -verbose} message]} {
    finding placement "check_placement: $message"
} else {
    passed placement "check_placement is clean"
}

# =============================================================================
# Supplies
# =============================================================================

set open_pins 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            finding supply "[$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
            incr open_pins
        }
    }
}
if {!$open_pins} { passed supply "every supply pin is on its net" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        finding supply "check_power_grid $net: $message"
    } else {
        passed supply "check_power_grid $net"
    }
}

# =============================================================================
# Verdict
# =============================================================================
# A check that cannot run stops the session with an error, which fails too.

puts $report "check_flow: $failed failed"
close $report
exit [expr {$failed ? 1 : 0}]
