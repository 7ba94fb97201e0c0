# =============================================================================
# obf.sdc : top-level constraints, func and shift modes
# =============================================================================
# Times in ps, capacitance in fF. The mode comes from SIGNOFF_MODE (func by
# default), which both the flow and sign-off set. The bank partitions are
# timed by their own views, so only top ports and leaf cells are named here.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]}      { set mode $::SIGNOFF_MODE }

# =============================================================================
# Clock clk (core)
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
# Clock pclk (APB)
# =============================================================================

set pclk_period 10000

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# =============================================================================
# Crossings between clk and pclk
# =============================================================================
# Register accesses cross by a four-phase handshake. Request, acknowledge and
# the core's reset status pass two-flop synchronizers, and the address, data
# and direction words are held while the other side reads them. Hold does not
# apply between the two unrelated clocks.

set sync_bound  1000
set held_bound  10000

# Request into the core's synchronizer: one core period, so that the minimum
# reset length can count edges from the change.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks pclk] \
    -to [get_pins u_registers.u_request_sync.stage*/D]
# Held address, data and direction: loaded one pclk edge before the request.
set_max_delay $held_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB to core: no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, core reset status and read data (loaded one clk edge before
# the acknowledge): one core period.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Core to APB: no hold check between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAMs have a typical view only, so they carry twice the OCV derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# =============================================================================
# Lanes (clk)
# =============================================================================

set_input_delay  {*}$core_outside -max 450 [get_ports {lane_valid* lane_row* lane_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {lane_valid* lane_row* lane_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports lane_ready*]
set_output_delay {*}$core_outside -min 0   [get_ports lane_ready*]

# =============================================================================
# Shrink command (clk)
# =============================================================================

set_input_delay  {*}$core_outside -max 500 [get_ports {shrink_valid shrink_bound*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {shrink_valid shrink_bound*}]
set_output_delay {*}$core_outside -max 500 [get_ports shrink_ready]
set_output_delay {*}$core_outside -min 0   [get_ports shrink_ready]

# =============================================================================
# AXI4 write master (clk)
# =============================================================================

set axi_inputs  [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bid* m_axi_bresp*}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize*
                            m_axi_awburst* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast
                            m_axi_bready}]

set_input_delay  {*}$core_outside -max 550 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 600 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# =============================================================================
# APB (pclk)
# =============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# =============================================================================
# Resets
# =============================================================================
# Both resets are asserted asynchronously and released through synchronizers.
# They carry a zero input delay against their own clock.

set_input_delay {*}$core_outside -max 0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside  -max 0 [get_ports presetn]
set_input_delay {*}$apb_outside  -min 0 [get_ports presetn]

# Core reset assertion: the gated clk outputs fall within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Core reset assertion: asynchronous, so the bound above replaces hold.
set_false_path -hold -from [get_ports rst_n]

# APB reset assertion: apb_pready falls within one APB period.
set_max_delay 9000 -ignore_clock_latency -from [get_ports presetn]
# APB reset assertion: asynchronous, so the bound above replaces hold.
set_false_path -hold -from [get_ports presetn]

# =============================================================================
# Scan ports
# =============================================================================
# Chains 0 to 55 shift on clk and chain 56 on pclk. Each scan port gets 40%
# of its clock's period outside, which is 4 ns in shift. Sign-off takes no
# zero budget, so func keeps the same share although nothing samples them.

set scan_share    0.40
set core_scan_max [expr {round($scan_share * $clk_period)}]
set apb_scan_max  [expr {round($scan_share * $pclk_period)}]

set apb_chain     56
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max $core_scan_max [get_ports "scan_en $core_scan_in"]
set_input_delay  {*}$core_outside -min 0              [get_ports "scan_en $core_scan_in"]
set_output_delay {*}$core_outside -max $core_scan_max [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0              [get_ports $core_scan_out]

set_input_delay  {*}$apb_outside  -max $apb_scan_max [get_ports "scan_in\[$apb_chain\]"]
set_input_delay  {*}$apb_outside  -min 0             [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside  -max $apb_scan_max [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside  -min 0             [get_ports "scan_out\[$apb_chain\]"]
