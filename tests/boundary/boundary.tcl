# =============================================================================
# boundary.tcl : the top against the bank's port budgets
# =============================================================================
# Reads the routed top with the banks' views at one corner and measures each
# bank pin from the top's side: how late after the mean clock arrival the top
# delivers an input, and how much of the cycle the top needs after an output.
# Each must stay within the budget that the bank is signed off against.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow load.tcl]
read_spef $::env(IN_SPEF)
set_propagated_clock [all_clocks]

set in_budget  $::env(BOUNDARY_IN_PS)
set out_budget $::env(BOUNDARY_OUT_PS)
set period     [get_property [get_clocks clk] period]
set mean       [mean_clock_arrival clk]
set skip       [env_or BOUNDARY_SKIP_PINS "clk scan_en"]
set out        [open $::env(OUT_REPORT) w]

proc worst {values pick} {
    set found {}
    foreach value $values {
        if {$value eq "" || abs($value) > 1e6} continue
        if {$found eq "" || ($pick eq "max" ? $value > $found : $value < $found)} { set found $value }
    }
    return $found
}

puts $out [format "boundary: period %.1f ps, mean clock arrival %.1f ps, budgets in %.1f ps, out %.1f ps" \
    $period $mean $in_budget $out_budget]
puts $out "== pins"
puts $out [format "%-8s %-4s %5s %9s %9s %9s  %s" bank dir pins worst_ps budget_ps margin_ps pin]

set banks {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $::env(BANK_MASTER)} { lappend banks [get_full_name $inst] }
}
set banks [lsort $banks]
if {[llength $banks] == 0} { error "boundary: no instance of $::env(BANK_MASTER)" }

set failed 0
set untimed {}
foreach bank $banks {
    foreach direction {input output} {
        set count 0
        set worst_value ""
        set worst_pin ""
        foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == $direction"] {
            set name [get_property $pin lib_pin_name]
            set base [regsub {\[.*$} $name {}]
            if {[llength [lmap pattern $skip { if {[string match $pattern $base]} { set pattern } else continue }]]} continue
            if {$direction eq "input"} {
                set arrival [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] max]
                set value [expr {$arrival eq "" ? "" : $arrival - $mean}]
            } else {
                set required [worst [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]] min]
                set value [expr {$required eq "" ? "" : $period + $mean - $required}]
            }
            if {$value eq ""} { lappend untimed [get_full_name $pin]; continue }
            incr count
            if {$worst_value eq "" || $value > $worst_value} {
                set worst_value $value
                set worst_pin [get_full_name $pin]
            }
        }
        if {$count == 0} { error "boundary: no timed $direction pin on $bank" }
        set budget [expr {$direction eq "input" ? $in_budget : $out_budget}]
        set margin [expr {$budget - $worst_value}]
        if {$margin < 0} { incr failed }
        puts $out [format "%-8s %-4s %5d %9.1f %9.1f %9.1f  %s" $bank [string range $direction 0 2] $count \
            $worst_value $budget $margin $worst_pin]
    }
}

puts $out "== summary"
puts $out "untimed_pins [llength $untimed]"
puts $out "over_budget [expr {$failed}]"
foreach pin [lrange $untimed 0 9] { puts $out "untimed: $pin" }
puts $out "boundary: done"
close $out
