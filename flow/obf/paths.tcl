# =============================================================================
# paths.tcl : worst hold and setup paths of the routed top
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. load.tcl]
read_spef $::env(IN_SPEF)
set_propagated_clock [all_clocks]

set out  [open $::env(OUT_REPORT) w]
set side [env_or PATH_SIDE min]
set count [env_or PATH_COUNT 5]

# Unit of a pin: the first level of the hierarchy, or the top's own glue
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
    return top
}

proc path_units {path_end} {
    set units {}
    foreach point [get_property $path_end points] {
        set unit [unit_of [get_full_name [get_property $point pin]]]
        if {[lindex $units end] ne $unit} { lappend units $unit }
    }
    return [join $units " > "]
}

# The search returns the worst paths of each path group, so they are sorted
# again and cut to the count over all groups.
proc list_paths {title path_ends} {
    set ranked [lsort -real -index 0 [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]]
    puts $::out "== $title"
    puts $::out [format "%9s  %-46s %-46s %s" slack_ps startpoint endpoint units]
    foreach entry [lrange $ranked 0 [expr {$::count - 1}]] {
        set path_end [lindex $entry 1]
        puts $::out [format "%9.1f  %-46s %-46s %s" [lindex $entry 0] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] [path_units $path_end]]
    }
}

# =============================================================================
# Paths
# =============================================================================

set bank_inputs  [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"]
set bank_outputs [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]

puts $out "paths: [env_or SIGNOFF_MODE func] corner $corners side $side"
list_paths "worst" [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
list_paths "into the banks" [find_timing_paths -path_delay $side -to $bank_inputs -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
list_paths "out of the banks" [find_timing_paths -path_delay $side -through $bank_outputs -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
close $out
