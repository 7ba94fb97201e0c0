# =============================================================================
# tap_slack.tcl : slack of revision B1's taps on revision B's top
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. load.tcl]
foreach corner $::corners { read_spef -corner $corner $::env(IN_SPEF) }
set_propagated_clock [all_clocks]

# Source pins of the connection list that lie outside the spare groups
set file [open $::env(ECO_CONNECTIONS)]
set taps {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set source [lindex $line 2]
    if {![string match spare_g* $source]} { lappend taps $source }
}
close $file

foreach name [lsort -unique $taps] {
    set pin [get_pins $name]
    puts [format "tap %-32s net %-10s setup %9.1f hold %9.1f" $name [get_full_name [get_nets -of_objects $pin]] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
