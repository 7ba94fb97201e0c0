# =============================================================================
# flat_timing.tcl : flat timing of the top with its bank copies
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "flat: $name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} { error "flat: missing or empty file $path" }
    return $path
}

# OpenSTA's with_output_to_variable swallows errors and cannot see the
# caller's variables, so the report text is caught here instead.
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { error "flat: '$command' failed: $message" }
    return $text
}

proc count_warnings {text} {
    llength [regexp -all -inline -line {^Warning} $text]
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set checks [setting FLAT_CHECKS]
set top    [setting FLAT_TOP]
set bank   [setting FLAT_BANK]
set paths  [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]

if {$mode ni {func shift}} { error "flat: unknown mode $mode" }
foreach check $checks {
    if {$check ni {setup hold}} { error "flat: unknown check $check" }
}

set out [open [setting FLAT_REPORT] w]
puts $out "flat: $top mode $mode corner $corner checks $checks"

# =============================================================================
# Libraries
# =============================================================================
# Cells first, since the first library read sets the time unit (ps).

foreach lib [setting FLAT_LIB_FILES] { read_liberty [need_file $lib] }
foreach lib [setting FLAT_MACRO_LIB_FILES] { read_liberty [need_file $lib] }

# =============================================================================
# Netlists
# =============================================================================
# The top's netlist names the bank as a cell. No view of the bank is read, so
# its routed netlist links in as a module and every copy is timed through its
# own cells.

set bank_netlist [need_file [setting FLAT_BANK_NETLIST]]
set top_netlist  [need_file [setting FLAT_TOP_NETLIST]]
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $top
puts $out "netlist: $top $top_netlist"
puts $out "netlist: $bank $bank_netlist"

set copies {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $bank} { lappend copies [get_full_name $instance] }
}
set copies [lsort $copies]
if {![llength $copies]} { error "flat: no instance of $bank in $top" }
puts $out "copies: $copies"
puts $out "leaf instances: [sta::network_leaf_instance_count]"

# =============================================================================
# Parasitics
# =============================================================================
# One extraction serves every corner. Each copy of the bank reads the bank's
# SPEF under its own path, and a copy without one is left unannotated, which
# the annotation count below shows. A warning from the reader (a name that
# the netlist lacks) means the SPEF belongs to another netlist.

set top_spef [need_file [setting FLAT_TOP_SPEF]]
set text [capture [list read_spef $top_spef]]
puts $out "spef: $top $top_spef warnings [count_warnings $text]"
set spef_warnings [count_warnings $text]

set bank_spefs [dict create {*}[string map {= " "} [setting FLAT_BANK_SPEFS]]]
dict for {copy spef} $bank_spefs {
    if {$copy ni $copies} { error "flat: $copy is no instance of $bank" }
}
foreach copy $copies {
    if {![dict exists $bank_spefs $copy]} {
        puts $out "spef: $copy none"
        continue
    }
    set spef [need_file [dict get $bank_spefs $copy]]
    set text [capture [list read_spef -path $copy $spef]]
    puts $out "spef: $copy $spef warnings [count_warnings $text]"
    incr spef_warnings [count_warnings $text]
}

# =============================================================================
# Clock gates in shift
# =============================================================================
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
# so in shift every register behind a gate would be left unclocked. Each
# gate's test enable is taken off its net before the constraints are read.
# The pin then has a check and no data, and it is left out of the
# unconstrained endpoints below, because scan_en is constant in shift.

set released {}
if {$mode eq "shift"} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set pin [get_pins [get_full_name $gate]/SE]
        disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
        lappend released [get_full_name $pin]
    }
}
puts $out "released test enables: [llength $released] $released"

# =============================================================================
# Constraints
# =============================================================================
# The top's SDC takes its mode from SIGNOFF_MODE. With clock_tree_built set,
# its port delays count from the registers' mean clock arrival, which in a
# flat design includes the banks' registers.

set sdc [need_file [setting FLAT_SDC]]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts $out "sdc: $sdc"

# The SRAMs of both levels have a typical view only. Each level's own
# constraints derate them by 10%, and the top's SDC knows only its own, so
# every typical-only macro is derated here alike.
foreach master [setting FLAT_TYPICAL_ONLY] {
    set cells [get_lib_cells -quiet */$master]
    if {![llength $cells]} { error "flat: no library cell $master to derate" }
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
    puts $out "derate: $master early 0.90 late 1.10"
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $out [format "clock: %-5s period %8.1f ps  mean arrival %6.1f ps" $name \
        [sta::time_sta_ui [$clock period]] [mean_clock_arrival $name]]
}
foreach label [lsort [array names ::clock_arrival::chosen]] {
    puts $out "reference: [string map {, " "} $label]"
}

# =============================================================================
# Annotation
# =============================================================================
# A driver whose net has no load (an unused full-adder output) has no wire,
# so the extraction leaves it out. Only drivers with loads count.

sta::worst_slack_cmd max
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat: no unannotated driver count in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: no partial annotation count in the annotation report"
}

set loaded {}
set unloaded 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { error "flat: unannotated driver $name not found" }
    # An output left without a net (NULL) has no load either, and asking for
    # the loads of NULL ends the timer in a segmentation fault.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL" || ($net ne "" && [llength [sta::net_load_pins $net]] == 0)} {
        incr unloaded
    } else {
        lappend loaded $name
    }
}

# =============================================================================
# Endpoints
# =============================================================================

set endpoint_text [capture {check_setup -verbose -unconstrained_endpoints}]
set total 0
set unconstrained {}
set excused 0
foreach line [split $endpoint_text "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> total]} continue
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$name in $released} { incr excused } else { lappend unconstrained $name }
    } elseif {[string trim $line] ne ""} {
        error "flat: unparsed line from check_setup: $line"
    }
}
if {$excused + [llength $unconstrained] != $total} {
    error "flat: check_setup counted $total unconstrained endpoints and named [expr {$excused + [llength $unconstrained]}]"
}

# =============================================================================
# Summary
# =============================================================================

puts $out "== summary"
puts $out [format "%-24s %d" spef_warnings $spef_warnings]
puts $out [format "%-24s %d" unannotated_drivers $unannotated]
puts $out [format "%-24s %d" unannotated_unloaded $unloaded]
puts $out [format "%-24s %d" unannotated_loaded [llength $loaded]]
puts $out [format "%-24s %d" partially_annotated $partial]
puts $out [format "%-24s %d" released_test_enables $excused]
puts $out [format "%-24s %d" unconstrained_endpoints [llength $unconstrained]]
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    puts $out [format "%-24s %.1f" ${check}_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $out [format "%-24s %.1f" ${check}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    puts $out [format "%-24s %d"   ${check}_violators [sta::endpoint_violation_count $side]]
}

# =============================================================================
# Levels
# =============================================================================
# The worst slack at endpoints inside each bank copy and at the top's own
# cells and ports, for comparison with each level's own sign-off, and on the
# paths that cross between the levels, which neither level times alone.

set bank_cells {}
set regions {}
foreach copy $copies {
    set cells [get_cells $copy/*]
    dict set regions $copy [list -to $cells]
    lappend bank_cells {*}$cells
}
set top_cells {}
foreach instance [get_cells *] {
    if {[get_full_name $instance] ni $copies} { lappend top_cells $instance }
}
dict set regions $top [list -to [concat $top_cells [all_outputs]]]
dict set regions $top>$bank [list -from [concat $top_cells [all_inputs]] -to $bank_cells]
dict set regions $bank>$top [list -from $bank_cells -to [concat $top_cells [all_outputs]]]

puts $out "== levels"
foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    dict for {region filter} $regions {
        set ends [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts $out [format "%-6s %-16s %9s" $check $region none]
            continue
        }
        set worst [lindex $ends 0]
        puts $out [format "%-6s %-16s %9.1f ps  %s" $check $region [sta::time_sta_ui [$worst slack]] \
            [get_full_name [$worst pin]]]
    }
}

# =============================================================================
# Details
# =============================================================================

puts $out "== annotation"
puts $out [string trim $annotation]
foreach name $loaded { puts $out "loaded unannotated: $name" }

puts $out "== unconstrained"
puts $out [string trim $endpoint_text]

foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    puts $out "== $check endpoints"
    puts $out [string trim [capture [list report_checks -path_delay $side -group_path_count $paths -format end]]]
    puts $out "== $check paths"
    puts $out [string trim [capture [list report_checks -path_delay $side -group_path_count 3 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]]]
}

puts $out "flat: done"
close $out
