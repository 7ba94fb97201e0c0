# =============================================================================
# boundary.tcl : the top against the bank's port budgets
# =============================================================================
# Reads the routed top with the banks' views at one corner and measures each
# bank pin from the top's side, against the bank's own mean clock arrival.
# The latest side (slow corner): how late an input arrives, and how much of
# the cycle the top needs after an output, each within the bank's largest
# delay. The earliest side (fast corner): how early an input can change, and
# how long the top needs an output held, each at least the bank's least delay.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow load.tcl]
read_spef $::env(IN_SPEF)
set_propagated_clock [all_clocks]

set side       [env_or BOUNDARY_SIDE max]
if {$side ni {max min}} { error "boundary: BOUNDARY_SIDE must be max or min, not $side" }
set period     [get_property [get_clocks clk] period]
set mean       [mean_clock_arrival clk]
set bank_mean  $::env(BOUNDARY_BANK_MEAN_PS)
set skip       [env_or BOUNDARY_SKIP_PINS "clk scan_en"]
set out        [open $::env(OUT_REPORT) w]

# Budgets: DIRECTION PATTERN LEAST_PS MOST_PS a line (tests/boundary/budgets.py).
# The entry named "*" binds every port that no later entry names.
set budgets {}
set handle [open $::env(BOUNDARY_BUDGETS)]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4 || [lindex $line 0] ni {input output}} { error "boundary: budget line not understood: $line" }
    lappend budgets $line
}
close $handle
foreach direction {input output} {
    if {[llength [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $budgets $direction] "*"]] != 1} {
        error "boundary: no single '*' $direction budget"
    }
}

# The budget of one bank pin on this side, in ps
proc budget_of {direction name} {
    global budgets side
    set found ""
    foreach entry $budgets {
        lassign $entry kind pattern least most
        if {$kind ne $direction} continue
        if {$pattern eq "*" ? $found eq "" : [string match $pattern $name]} {
            set found [expr {$side eq "max" ? $most : $least}]
        }
    }
    return $found
}

proc worst {values pick} {
    set found {}
    foreach value $values {
        if {$value eq "" || abs($value) > 1e6} continue
        if {$found eq "" || ($pick eq "max" ? $value > $found : $value < $found)} { set found $value }
    }
    return $found
}

# A bank's budgets count from its own registers' mean clock arrival: the
# clock's arrival at its clock pin, midway between early and late, plus the
# bank's own mean from its pin (BOUNDARY_BANK_MEAN_PS, bank_mean.tcl).
proc reference_of {bank} {
    global bank_mean
    set pin [get_pins $bank/clk]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "boundary: no clock arrival at $bank/clk" }
    return [expr {($early + $late) / 2.0 + $bank_mean}]
}

puts $out [format "boundary: side %s, period %.1f ps, top's mean clock arrival %.1f ps, bank's own %.1f ps from its pin" \
    $side $period $mean $bank_mean]
foreach entry $budgets { puts $out "budget: $entry" }
puts $out "== pins"
puts $out [format "%-8s %-4s %5s %9s %9s %9s  %s" bank dir pins value_ps budget_ps margin_ps pin]

set banks {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $::env(BANK_MASTER)} { lappend banks [get_full_name $inst] }
}
set banks [lsort $banks]
if {[llength $banks] == 0} { error "boundary: no instance of $::env(BANK_MASTER)" }

set failed 0
set untimed {}
foreach bank $banks {
    set reference [reference_of $bank]
    puts $out [format "reference: %s %.1f ps, %+.1f ps from the top's mean" $bank $reference [expr {$reference - $mean}]]
}
foreach bank $banks {
    set reference [reference_of $bank]
    foreach direction {input output} {
        set count 0
        set worst_margin ""
        foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == $direction"] {
            set name [get_property $pin lib_pin_name]
            set base [regsub {\[.*$} $name {}]
            if {[llength [lmap pattern $skip { if {[string match $pattern $base]} { set pattern } else continue }]]} continue
            if {$side eq "max" && $direction eq "input"} {
                set arrival [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
                set value [expr {$arrival eq "" ? "" : $arrival - $reference}]
            } elseif {$side eq "max"} {
                set required [worst [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] min]
                set value [expr {$required eq "" ? "" : $period + $reference - $required}]
            } elseif {$direction eq "input"} {
                set arrival [worst [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]] min]
                set value [expr {$arrival eq "" ? "" : $arrival - $reference}]
            } else {
                set required [worst [list [get_property $pin required_min_rise] [get_property $pin required_min_fall]] max]
                set value [expr {$required eq "" ? "" : $reference - $required}]
            }
            if {$value eq ""} { lappend untimed [get_full_name $pin]; continue }
            incr count
            # The max side must stay within the budget, the min side beyond it
            set budget [budget_of $direction $name]
            set margin [expr {$side eq "max" ? $budget - $value : $value - $budget}]
            if {$worst_margin eq "" || $margin < $worst_margin} {
                set worst_margin $margin
                set worst_value $value
                set worst_budget $budget
                set worst_pin [get_full_name $pin]
            }
        }
        if {$count == 0} { error "boundary: no timed $direction pin on $bank" }
        if {$worst_margin < 0} { incr failed }
        puts $out [format "%-8s %-4s %5d %9.1f %9.1f %9.1f  %s" $bank [string range $direction 0 2] $count \
            $worst_value $worst_budget $worst_margin $worst_pin]
    }
}

puts $out "== summary"
puts $out "untimed_pins [llength $untimed]"
puts $out "over_budget [expr {$failed}]"
foreach pin [lrange $untimed 0 9] { puts $out "untimed: $pin" }
puts $out "boundary: done"
close $out
