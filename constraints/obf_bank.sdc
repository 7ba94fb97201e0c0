# =============================================================================
# obf_bank.sdc : bank partition constraints, func and shift modes
# =============================================================================
# Times in ps, capacitance in fF. The mode comes from SIGNOFF_MODE (func by
# default), which both the flow and sign-off set.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]}      { set mode $::SIGNOFF_MODE }

# =============================================================================
# Clock clk
# =============================================================================

# The functional period is 1111 ps (0.9 GHz). A speed grade's constraints set
# obf_func_period_ps before they read this file.
if {![info exists obf_func_period_ps]} { set obf_func_period_ps 1111 }

if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $obf_func_period_ps
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# =============================================================================
# Mode
# =============================================================================

# scan_en selects the mode: 0 in func, 1 in shift. Capture is not timed apart.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================

set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# =============================================================================
# Port budgets
# =============================================================================
# Every bank port is registered on both sides. The top's transport register
# stands next to the bank's north edge and gets 40% of the cycle for its
# clock-to-output and the hop to the pin (in). The drain gather and the credit
# return run along the spine, so the top gets 60% on the outputs (out).

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A speed grade may set its own shares before it reads this file.
if {![info exists obf_bank_in_share]}  { set obf_bank_in_share  0.40 }
if {![info exists obf_bank_out_share]} { set obf_bank_out_share 0.60 }
set in_max    [expr {round($obf_bank_in_share  * $clk_period)}]
set out_max   [expr {round($obf_bank_out_share * $clk_period)}]

set bank_inputs  [get_ports {rst_n in_valid in_marker in_row* in_data* drain_credit}]
set bank_outputs [get_ports {in_credit drain_valid drain_data*}]

set_input_delay  {*}$outside -max $in_max  $bank_inputs
set_input_delay  {*}$outside -min 0        $bank_inputs
set_output_delay {*}$outside -max $out_max $bank_outputs
set_output_delay {*}$outside -min 0        $bank_outputs

# =============================================================================
# Scan ports
# =============================================================================

if {$mode eq "shift"} {
    set scan_in_max  4000
    set scan_out_max 4000
} else {
    set scan_in_max  $in_max
    set scan_out_max $out_max
}

set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max $scan_in_max  $scan_inputs
set_input_delay  {*}$outside -min 0             $scan_inputs
set_output_delay {*}$outside -max $scan_out_max $scan_outputs
set_output_delay {*}$outside -min 0             $scan_outputs
