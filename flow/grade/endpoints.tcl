# =============================================================================
# endpoints.tcl : failing setup endpoints of a routed level, by class
# =============================================================================
# Reads a routed database and its extraction at one corner, with the
# constraints that SDC_FILE names, and lists every endpoint whose worst setup
# path misses. A class is a start and an end register with their bit and copy
# indexes taken out; each class gets its worst slack, total negative slack and
# count.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. load.tcl]
read_spef $::env(IN_SPEF)
set_propagated_clock [all_clocks]

set limit [env_or ENDPOINT_LIMIT 100000]
set out   [open $::env(OUT_REPORT) w]

proc class_of {name} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_[A-Za-z0-9_]+_$} $name {} name
    regsub {/[A-Z0-9]+$} $name {} name
    return $name
}

set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
array set wns {}
array set tns {}
array set count {}
puts $out "endpoints: [env_or DESIGN ?] corner $corners period [get_property [get_clocks clk] period] ps"
puts $out "== endpoints"
puts $out [format "%9s  %-60s %s" slack_ps startpoint endpoint]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%9.1f  %-60s %s" $slack $start $end]
    set key "[class_of $start] -> [class_of $end]"
    if {![info exists count($key)]} { set count($key) 0; set tns($key) 0.0; set wns($key) $slack }
    incr count($key)
    set tns($key) [expr {$tns($key) + $slack}]
    if {$slack < $wns($key)} { set wns($key) $slack }
}
puts $out "== classes"
puts $out [format "%9s %10s %6s  %s" wns_ps tns_ps count class]
foreach key [lsort -command {apply {{a b} { expr {$::wns($a) < $::wns($b) ? -1 : ($::wns($a) > $::wns($b))} }}} [array names count]] {
    puts $out [format "%9.1f %10.1f %6d  %s" $wns($key) $tns($key) $count($key) $key]
}
puts $out "== summary"
puts $out "failing_endpoints [llength $ends]"
puts $out "endpoints: done"
close $out
