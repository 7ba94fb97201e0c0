# =============================================================================
# obf_1ghz.toml : sign-off of the top level, 1.0 GHz speed grade
# =============================================================================

include = "signoff/obf_1ghz.limits.toml"
design = "designs/obf_1ghz.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is the grade's routed and filled top with the grade's bank
# layouts merged in, built in a folder of its own. CI's early check names the
# placed DEF on its command line.

[files]
synth = "$build/obf/1_synth.v"
def = "$build/obf/6_final.def"
gds = "$build/obf/6_final.gds"

# The grade's bank views: the placed abstract by default, which CI builds for
# its early check, and the routed views for a whole run
# (-D bank_views=build/1ghz/obf_bank/final). Their LEFs are the same.
[vars]
build = "build/1ghz"
bank_views = "build/1ghz/obf_bank"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/obf_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obf_1ghz.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# The specification's budgets hold in both modes, unchanged in nanoseconds
# for the grade. shrink_ready has no budget
# of its own there and takes the lane outputs' 0.50 ns. Scan ports take 40% of
# their clock's period in either mode.

[[timing.port]]
name = "shrink_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "lane_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "shrink_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "m_axi_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Clocks and resets carry the same driver and load as every other port. The
# resets are bounded by set_max_delay alone, as asynchronous inputs.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, so the RTL ties the scan outputs to 0"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize", "m_axi_awburst"]
reason = "beats are 32-byte aligned, bursts are at most 16 beats, and every burst is INCR of 32-byte beats, as the interface fixes them"

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "the master issues one ID at a time and the interface leaves the response ID unchecked"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.reset_n_sync", "u_core_reset.stage"]
reason = "the core reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.reset_n_sync", "u_apb_reset.stage"]
reason = "the APB reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_n_sync"]
reason = "the synchronized core reset, carried into pclk through a two-flop synchronizer as the APB side's view of the core's reset status"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request_q", "u_registers.acknowledge_q"]
reason = "the four-phase register handshake: request and acknowledge are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_address_q", "u_apb_slave.held_write_q", "u_apb_slave.held_write_data_q"]
reason = "held from one pclk edge before the request rises until the acknowledge is seen low, and read in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data_q", "u_registers.response_error_q"]
reason = "loaded one clk edge before the acknowledge rises and held until the request falls, and read in pclk only after the synchronized acknowledge"

# =============================================================================
# Mutant bench
# =============================================================================
# Directed tests of what the testbench's runs leave to mutants: APB response
# values held between responses, a write cut by presetn while a slow core
# takes the held word, and UPDATE_COUNT across the carry out of bit 15.

[[extra_bench]]
top = "obf_mutant_tb"
files = ["tb/obf_mutant_tb.sv"]
plusargs = ["+test=apb_hold", "+test=crossing", "+test=count_wrap"]

# =============================================================================
# AXI4 slave bench
# =============================================================================
# Whole drains into slaves that AXI4 allows but the testbench never models:
# one asserts AWREADY only while WVALID is 1, the other takes each burst's
# first beat before it accepts the address.

[[extra_bench]]
top = "obf_axi_slave_tb"
files = ["tb/obf_model_pkg.sv", "tb/obf_axi_slave_tb.sv"]
plusargs = ["+test=awready_after_wvalid", "+test=data_first"]

# =============================================================================
# Macros
# =============================================================================
# The bank partition is taken by the views named above and by its routed
# layout. The kit ships no model of the 64x256 macro, and its 256x128 model
# ORs the write data into the array: both are replaced by plain-overwrite
# models.

[[macro]]
name = "obf_bank"
lef = "$bank_views/obf_bank.lef"
lib = { slow = "$bank_views/obf_bank_slow.lib", typical = "$bank_views/obf_bank_typ.lib", fast = "$bank_views/obf_bank_fast.lib" }
gds = "$build/obf_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# =============================================================================
# Power
# =============================================================================
# The top is fed at its bumps, on a 43.2 um grid with VDD and VSS alternating,
# each at three points of every M9 strap of its net under a 16 um pad. The
# points are those that the grid's drop analysis writes
# (build/obf/reports/bumps.csv).

[power]
sources.VDD = [
    ["M9", 25.320, 17.600], ["M9", 25.320, 21.600], ["M9", 25.320, 25.600],
    ["M9", 18.840, 17.600], ["M9", 18.840, 21.600], ["M9", 18.840, 25.600],
    ["M9", 12.360, 17.600], ["M9", 12.360, 21.600], ["M9", 12.360, 25.600],
    ["M9", 116.040, 17.600], ["M9", 116.040, 21.600], ["M9", 116.040, 25.600],
    ["M9", 109.560, 17.600], ["M9", 109.560, 21.600], ["M9", 109.560, 25.600],
    ["M9", 103.080, 17.600], ["M9", 103.080, 21.600], ["M9", 103.080, 25.600],
    ["M9", 200.280, 17.600], ["M9", 200.280, 21.600], ["M9", 200.280, 25.600],
    ["M9", 193.800, 17.600], ["M9", 193.800, 21.600], ["M9", 193.800, 25.600],
    ["M9", 187.320, 17.600], ["M9", 187.320, 21.600], ["M9", 187.320, 25.600],
    ["M9", 284.520, 17.600], ["M9", 284.520, 21.600], ["M9", 284.520, 25.600],
    ["M9", 278.040, 17.600], ["M9", 278.040, 21.600], ["M9", 278.040, 25.600],
    ["M9", 271.560, 17.600], ["M9", 271.560, 21.600], ["M9", 271.560, 25.600],
    ["M9", 375.240, 17.600], ["M9", 375.240, 21.600], ["M9", 375.240, 25.600],
    ["M9", 368.760, 17.600], ["M9", 368.760, 21.600], ["M9", 368.760, 25.600],
    ["M9", 362.280, 17.600], ["M9", 362.280, 21.600], ["M9", 362.280, 25.600],
    ["M9", 459.480, 17.600], ["M9", 459.480, 21.600], ["M9", 459.480, 25.600],
    ["M9", 453.000, 17.600], ["M9", 453.000, 21.600], ["M9", 453.000, 25.600],
    ["M9", 446.520, 17.600], ["M9", 446.520, 21.600], ["M9", 446.520, 25.600],
    ["M9", 70.680, 60.800], ["M9", 70.680, 64.800], ["M9", 70.680, 68.800],
    ["M9", 64.200, 60.800], ["M9", 64.200, 64.800], ["M9", 64.200, 68.800],
    ["M9", 57.720, 60.800], ["M9", 57.720, 64.800], ["M9", 57.720, 68.800],
    ["M9", 154.920, 60.800], ["M9", 154.920, 64.800], ["M9", 154.920, 68.800],
    ["M9", 148.440, 60.800], ["M9", 148.440, 64.800], ["M9", 148.440, 68.800],
    ["M9", 141.960, 60.800], ["M9", 141.960, 64.800], ["M9", 141.960, 68.800],
    ["M9", 245.640, 60.800], ["M9", 245.640, 64.800], ["M9", 245.640, 68.800],
    ["M9", 239.160, 60.800], ["M9", 239.160, 64.800], ["M9", 239.160, 68.800],
    ["M9", 232.680, 60.800], ["M9", 232.680, 64.800], ["M9", 232.680, 68.800],
    ["M9", 329.880, 60.800], ["M9", 329.880, 64.800], ["M9", 329.880, 68.800],
    ["M9", 323.400, 60.800], ["M9", 323.400, 64.800], ["M9", 323.400, 68.800],
    ["M9", 316.920, 60.800], ["M9", 316.920, 64.800], ["M9", 316.920, 68.800],
    ["M9", 414.120, 60.800], ["M9", 414.120, 64.800], ["M9", 414.120, 68.800],
    ["M9", 407.640, 60.800], ["M9", 407.640, 64.800], ["M9", 407.640, 68.800],
    ["M9", 401.160, 60.800], ["M9", 401.160, 64.800], ["M9", 401.160, 68.800],
    ["M9", 504.840, 60.800], ["M9", 504.840, 64.800], ["M9", 504.840, 68.800],
    ["M9", 498.360, 60.800], ["M9", 498.360, 64.800], ["M9", 498.360, 68.800],
    ["M9", 491.880, 60.800], ["M9", 491.880, 64.800], ["M9", 491.880, 68.800],
    ["M9", 25.320, 104.000], ["M9", 25.320, 108.000], ["M9", 25.320, 112.000],
    ["M9", 18.840, 104.000], ["M9", 18.840, 108.000], ["M9", 18.840, 112.000],
    ["M9", 12.360, 104.000], ["M9", 12.360, 108.000], ["M9", 12.360, 112.000],
    ["M9", 116.040, 104.000], ["M9", 116.040, 108.000], ["M9", 116.040, 112.000],
    ["M9", 109.560, 104.000], ["M9", 109.560, 108.000], ["M9", 109.560, 112.000],
    ["M9", 103.080, 104.000], ["M9", 103.080, 108.000], ["M9", 103.080, 112.000],
    ["M9", 200.280, 104.000], ["M9", 200.280, 108.000], ["M9", 200.280, 112.000],
    ["M9", 193.800, 104.000], ["M9", 193.800, 108.000], ["M9", 193.800, 112.000],
    ["M9", 187.320, 104.000], ["M9", 187.320, 108.000], ["M9", 187.320, 112.000],
    ["M9", 284.520, 104.000], ["M9", 284.520, 108.000], ["M9", 284.520, 112.000],
    ["M9", 278.040, 104.000], ["M9", 278.040, 108.000], ["M9", 278.040, 112.000],
    ["M9", 271.560, 104.000], ["M9", 271.560, 108.000], ["M9", 271.560, 112.000],
    ["M9", 375.240, 104.000], ["M9", 375.240, 108.000], ["M9", 375.240, 112.000],
    ["M9", 368.760, 104.000], ["M9", 368.760, 108.000], ["M9", 368.760, 112.000],
    ["M9", 362.280, 104.000], ["M9", 362.280, 108.000], ["M9", 362.280, 112.000],
    ["M9", 459.480, 104.000], ["M9", 459.480, 108.000], ["M9", 459.480, 112.000],
    ["M9", 453.000, 104.000], ["M9", 453.000, 108.000], ["M9", 453.000, 112.000],
    ["M9", 446.520, 104.000], ["M9", 446.520, 108.000], ["M9", 446.520, 112.000],
    ["M9", 70.680, 147.200], ["M9", 70.680, 151.200], ["M9", 70.680, 155.200],
    ["M9", 64.200, 147.200], ["M9", 64.200, 151.200], ["M9", 64.200, 155.200],
    ["M9", 57.720, 147.200], ["M9", 57.720, 151.200], ["M9", 57.720, 155.200],
    ["M9", 154.920, 147.200], ["M9", 154.920, 151.200], ["M9", 154.920, 155.200],
    ["M9", 148.440, 147.200], ["M9", 148.440, 151.200], ["M9", 148.440, 155.200],
    ["M9", 141.960, 147.200], ["M9", 141.960, 151.200], ["M9", 141.960, 155.200],
    ["M9", 245.640, 147.200], ["M9", 245.640, 151.200], ["M9", 245.640, 155.200],
    ["M9", 239.160, 147.200], ["M9", 239.160, 151.200], ["M9", 239.160, 155.200],
    ["M9", 232.680, 147.200], ["M9", 232.680, 151.200], ["M9", 232.680, 155.200],
    ["M9", 25.320, 190.400], ["M9", 25.320, 194.400], ["M9", 25.320, 198.400],
    ["M9", 18.840, 190.400], ["M9", 18.840, 194.400], ["M9", 18.840, 198.400],
    ["M9", 12.360, 190.400], ["M9", 12.360, 194.400], ["M9", 12.360, 198.400],
    ["M9", 116.040, 190.400], ["M9", 116.040, 194.400], ["M9", 116.040, 198.400],
    ["M9", 109.560, 190.400], ["M9", 109.560, 194.400], ["M9", 109.560, 198.400],
    ["M9", 103.080, 190.400], ["M9", 103.080, 194.400], ["M9", 103.080, 198.400],
    ["M9", 200.280, 190.400], ["M9", 200.280, 194.400], ["M9", 200.280, 198.400],
    ["M9", 193.800, 190.400], ["M9", 193.800, 194.400], ["M9", 193.800, 198.400],
    ["M9", 187.320, 190.400], ["M9", 187.320, 194.400], ["M9", 187.320, 198.400],
    ["M9", 70.680, 233.600], ["M9", 70.680, 237.600], ["M9", 70.680, 241.600],
    ["M9", 64.200, 233.600], ["M9", 64.200, 237.600], ["M9", 64.200, 241.600],
    ["M9", 57.720, 233.600], ["M9", 57.720, 237.600], ["M9", 57.720, 241.600],
    ["M9", 154.920, 233.600], ["M9", 154.920, 237.600], ["M9", 154.920, 241.600],
    ["M9", 148.440, 233.600], ["M9", 148.440, 237.600], ["M9", 148.440, 241.600],
    ["M9", 141.960, 233.600], ["M9", 141.960, 237.600], ["M9", 141.960, 241.600],
    ["M9", 245.640, 233.600], ["M9", 245.640, 237.600], ["M9", 245.640, 241.600],
    ["M9", 239.160, 233.600], ["M9", 239.160, 237.600], ["M9", 239.160, 241.600],
    ["M9", 232.680, 233.600], ["M9", 232.680, 237.600], ["M9", 232.680, 241.600],
]
sources.VSS = [
    ["M9", 74.360, 17.600], ["M9", 74.360, 21.600], ["M9", 74.360, 25.600],
    ["M9", 67.880, 17.600], ["M9", 67.880, 21.600], ["M9", 67.880, 25.600],
    ["M9", 61.400, 17.600], ["M9", 61.400, 21.600], ["M9", 61.400, 25.600],
    ["M9", 158.600, 17.600], ["M9", 158.600, 21.600], ["M9", 158.600, 25.600],
    ["M9", 152.120, 17.600], ["M9", 152.120, 21.600], ["M9", 152.120, 25.600],
    ["M9", 145.640, 17.600], ["M9", 145.640, 21.600], ["M9", 145.640, 25.600],
    ["M9", 242.840, 17.600], ["M9", 242.840, 21.600], ["M9", 242.840, 25.600],
    ["M9", 236.360, 17.600], ["M9", 236.360, 21.600], ["M9", 236.360, 25.600],
    ["M9", 229.880, 17.600], ["M9", 229.880, 21.600], ["M9", 229.880, 25.600],
    ["M9", 333.560, 17.600], ["M9", 333.560, 21.600], ["M9", 333.560, 25.600],
    ["M9", 327.080, 17.600], ["M9", 327.080, 21.600], ["M9", 327.080, 25.600],
    ["M9", 320.600, 17.600], ["M9", 320.600, 21.600], ["M9", 320.600, 25.600],
    ["M9", 417.800, 17.600], ["M9", 417.800, 21.600], ["M9", 417.800, 25.600],
    ["M9", 411.320, 17.600], ["M9", 411.320, 21.600], ["M9", 411.320, 25.600],
    ["M9", 404.840, 17.600], ["M9", 404.840, 21.600], ["M9", 404.840, 25.600],
    ["M9", 502.040, 17.600], ["M9", 502.040, 21.600], ["M9", 502.040, 25.600],
    ["M9", 495.560, 17.600], ["M9", 495.560, 21.600], ["M9", 495.560, 25.600],
    ["M9", 489.080, 17.600], ["M9", 489.080, 21.600], ["M9", 489.080, 25.600],
    ["M9", 29.000, 60.800], ["M9", 29.000, 64.800], ["M9", 29.000, 68.800],
    ["M9", 22.520, 60.800], ["M9", 22.520, 64.800], ["M9", 22.520, 68.800],
    ["M9", 16.040, 60.800], ["M9", 16.040, 64.800], ["M9", 16.040, 68.800],
    ["M9", 113.240, 60.800], ["M9", 113.240, 64.800], ["M9", 113.240, 68.800],
    ["M9", 106.760, 60.800], ["M9", 106.760, 64.800], ["M9", 106.760, 68.800],
    ["M9", 100.280, 60.800], ["M9", 100.280, 64.800], ["M9", 100.280, 68.800],
    ["M9", 203.960, 60.800], ["M9", 203.960, 64.800], ["M9", 203.960, 68.800],
    ["M9", 197.480, 60.800], ["M9", 197.480, 64.800], ["M9", 197.480, 68.800],
    ["M9", 191.000, 60.800], ["M9", 191.000, 64.800], ["M9", 191.000, 68.800],
    ["M9", 288.200, 60.800], ["M9", 288.200, 64.800], ["M9", 288.200, 68.800],
    ["M9", 281.720, 60.800], ["M9", 281.720, 64.800], ["M9", 281.720, 68.800],
    ["M9", 275.240, 60.800], ["M9", 275.240, 64.800], ["M9", 275.240, 68.800],
    ["M9", 372.440, 60.800], ["M9", 372.440, 64.800], ["M9", 372.440, 68.800],
    ["M9", 365.960, 60.800], ["M9", 365.960, 64.800], ["M9", 365.960, 68.800],
    ["M9", 359.480, 60.800], ["M9", 359.480, 64.800], ["M9", 359.480, 68.800],
    ["M9", 463.160, 60.800], ["M9", 463.160, 64.800], ["M9", 463.160, 68.800],
    ["M9", 456.680, 60.800], ["M9", 456.680, 64.800], ["M9", 456.680, 68.800],
    ["M9", 450.200, 60.800], ["M9", 450.200, 64.800], ["M9", 450.200, 68.800],
    ["M9", 74.360, 104.000], ["M9", 74.360, 108.000], ["M9", 74.360, 112.000],
    ["M9", 67.880, 104.000], ["M9", 67.880, 108.000], ["M9", 67.880, 112.000],
    ["M9", 61.400, 104.000], ["M9", 61.400, 108.000], ["M9", 61.400, 112.000],
    ["M9", 158.600, 104.000], ["M9", 158.600, 108.000], ["M9", 158.600, 112.000],
    ["M9", 152.120, 104.000], ["M9", 152.120, 108.000], ["M9", 152.120, 112.000],
    ["M9", 145.640, 104.000], ["M9", 145.640, 108.000], ["M9", 145.640, 112.000],
    ["M9", 242.840, 104.000], ["M9", 242.840, 108.000], ["M9", 242.840, 112.000],
    ["M9", 236.360, 104.000], ["M9", 236.360, 108.000], ["M9", 236.360, 112.000],
    ["M9", 229.880, 104.000], ["M9", 229.880, 108.000], ["M9", 229.880, 112.000],
    ["M9", 333.560, 104.000], ["M9", 333.560, 108.000], ["M9", 333.560, 112.000],
    ["M9", 327.080, 104.000], ["M9", 327.080, 108.000], ["M9", 327.080, 112.000],
    ["M9", 320.600, 104.000], ["M9", 320.600, 108.000], ["M9", 320.600, 112.000],
    ["M9", 417.800, 104.000], ["M9", 417.800, 108.000], ["M9", 417.800, 112.000],
    ["M9", 411.320, 104.000], ["M9", 411.320, 108.000], ["M9", 411.320, 112.000],
    ["M9", 404.840, 104.000], ["M9", 404.840, 108.000], ["M9", 404.840, 112.000],
    ["M9", 502.040, 104.000], ["M9", 502.040, 108.000], ["M9", 502.040, 112.000],
    ["M9", 495.560, 104.000], ["M9", 495.560, 108.000], ["M9", 495.560, 112.000],
    ["M9", 489.080, 104.000], ["M9", 489.080, 108.000], ["M9", 489.080, 112.000],
    ["M9", 29.000, 147.200], ["M9", 29.000, 151.200], ["M9", 29.000, 155.200],
    ["M9", 22.520, 147.200], ["M9", 22.520, 151.200], ["M9", 22.520, 155.200],
    ["M9", 16.040, 147.200], ["M9", 16.040, 151.200], ["M9", 16.040, 155.200],
    ["M9", 113.240, 147.200], ["M9", 113.240, 151.200], ["M9", 113.240, 155.200],
    ["M9", 106.760, 147.200], ["M9", 106.760, 151.200], ["M9", 106.760, 155.200],
    ["M9", 100.280, 147.200], ["M9", 100.280, 151.200], ["M9", 100.280, 155.200],
    ["M9", 203.960, 147.200], ["M9", 203.960, 151.200], ["M9", 203.960, 155.200],
    ["M9", 197.480, 147.200], ["M9", 197.480, 151.200], ["M9", 197.480, 155.200],
    ["M9", 191.000, 147.200], ["M9", 191.000, 151.200], ["M9", 191.000, 155.200],
    ["M9", 74.360, 190.400], ["M9", 74.360, 194.400], ["M9", 74.360, 198.400],
    ["M9", 67.880, 190.400], ["M9", 67.880, 194.400], ["M9", 67.880, 198.400],
    ["M9", 61.400, 190.400], ["M9", 61.400, 194.400], ["M9", 61.400, 198.400],
    ["M9", 158.600, 190.400], ["M9", 158.600, 194.400], ["M9", 158.600, 198.400],
    ["M9", 152.120, 190.400], ["M9", 152.120, 194.400], ["M9", 152.120, 198.400],
    ["M9", 145.640, 190.400], ["M9", 145.640, 194.400], ["M9", 145.640, 198.400],
    ["M9", 242.840, 190.400], ["M9", 242.840, 194.400], ["M9", 242.840, 198.400],
    ["M9", 236.360, 190.400], ["M9", 236.360, 194.400], ["M9", 236.360, 198.400],
    ["M9", 229.880, 190.400], ["M9", 229.880, 194.400], ["M9", 229.880, 198.400],
    ["M9", 29.000, 233.600], ["M9", 29.000, 237.600], ["M9", 29.000, 241.600],
    ["M9", 22.520, 233.600], ["M9", 22.520, 237.600], ["M9", 22.520, 241.600],
    ["M9", 16.040, 233.600], ["M9", 16.040, 237.600], ["M9", 16.040, 241.600],
    ["M9", 113.240, 233.600], ["M9", 113.240, 237.600], ["M9", 113.240, 241.600],
    ["M9", 106.760, 233.600], ["M9", 106.760, 237.600], ["M9", 106.760, 241.600],
    ["M9", 100.280, 233.600], ["M9", 100.280, 237.600], ["M9", 100.280, 241.600],
    ["M9", 203.960, 233.600], ["M9", 203.960, 237.600], ["M9", 203.960, 241.600],
    ["M9", 197.480, 233.600], ["M9", 197.480, 237.600], ["M9", 197.480, 241.600],
    ["M9", 191.000, 233.600], ["M9", 191.000, 237.600], ["M9", 191.000, 241.600],
]
