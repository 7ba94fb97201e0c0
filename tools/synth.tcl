# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================
# Run as `gatesyn tools/synth.tcl`; every input comes from the environment
# that tools.mk exports for the stage.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top        [setting DESIGN]
set out_dir    [setting RESULTS_DIR]
set report_dir [setting REPORTS_DIR]
file mkdir $out_dir $report_dir

set_thread_count [setting THREADS 8]

# =============================================================================
# Libraries
# =============================================================================
# Standard cells first, since the first library sets the units (ps, fF); the
# macros' views, in ns and pF, come last.

foreach lib [setting SYNTH_LIB_FILES] { read_liberty $lib }
foreach lib [setting MACRO_LIB_FILES] { read_liberty $lib }

set_dont_use [setting SYNTH_DONT_USE]

# The estimate carries the constraints' 5% derate, which it does not read from
# the SDC; without it long ripple chains were built 36 ps short. A heavier
# leakage price keeps SLVT to its share of cells.
set estimate_figures [list derate 0.05]
set leak_price [setting SYNTH_LEAK_PRICE]
if {$leak_price ne ""} {
    lappend estimate_figures leak_price $leak_price
}
set_layout_estimate -figures $estimate_figures

# =============================================================================
# Registers
# =============================================================================
# Registers stay as the RTL writes them and store the RTL's polarity, so that
# sign-off's register-by-register check and the scan swap both find them.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set resets [setting SYNTH_RESETS]
if {$resets ne ""} { set_reset_inputs $resets }

# =============================================================================
# Sources and constraints
# =============================================================================

set rtl_options [list -top $top]
foreach dir [setting RTL_INCLUDE_DIRS] { lappend rtl_options -include $dir }
foreach box [setting SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}[setting RTL_FILES]

read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] [setting SDC_FILE]

# =============================================================================
# Synthesis
# =============================================================================

set stages [setting SYNTH_STAGES_DIR]
set synth_options [list -effort [setting SYNTH_EFFORT medium]]
if {$stages ne ""} { lappend synth_options -stages $stages }
synthesize {*}$synth_options

# =============================================================================
# Results
# =============================================================================

report_results                  > $report_dir/synth_results.rpt
report_cell_usage -flat         > $report_dir/synth_cells.rpt
report_checks -path_count 20    > $report_dir/synth_timing.rpt
report_estimate -path_count 20  > $report_dir/synth_estimate.rpt
report_self_check               > $report_dir/synth_self_check.rpt
write_register_record -flat       $report_dir/synth_registers.txt
write_netlist [setting SYNTH_NETLIST]
