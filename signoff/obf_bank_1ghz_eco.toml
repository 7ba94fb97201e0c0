# =============================================================================
# obf_bank_1ghz_eco.toml : sign-off of the bank partition, change order at
# 1.0 GHz
# =============================================================================

include = "signoff/obf_bank_1ghz.limits.toml"
name = "obf_bank_1ghz-eco"
design = "build/1ghz/eco/src/obf_bank.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is the change order's ECO on the speed grade's routed bank. The
# synthesized netlist is that of the changed RTL, which the final netlist is
# proved equal to.

[vars]
layout = "build/1ghz/eco/obf_bank"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# =============================================================================
# Frozen grade
# =============================================================================
# Compared with the speed grade's routed bank. Ports, pin shapes and order,
# outline and the clock tree stay as they are, so any new flop would show
# here. Moved cells are held to the change order's limit of 300 below rather
# than frozen.

[frozen]
start = "build/1ghz/obf_bank/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# =============================================================================
# Change order targets
# =============================================================================

[[goal]]
figure = "cells_moved"
max    = 300

[[goal]]
figure = "bench_updates_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_drain_rows_per_cycle"
min    = 1.0

# The write-stage rounds of the same_row run stall in the base and must pass
# without a stall in the change order.
[[goal]]
figure = "bench_write_hit_stall_cycles"
max    = 0

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/obf_bank_1ghz_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obf_bank_1ghz_eco.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# The grade's budgets, with in_valid's refined: the grade's routed top, which
# the change order keeps, delivers in_valid at most 0.394 ns after the mean
# clock arrival, so the change order's bank gives it 0.60 ns outside
# (constraints/obf_bank_1ghz_eco.sdc). Every other input keeps the grade's
# 0.70 ns, named below, and every output 0.70 ns. No functional input
# changes earlier than 25 ps after the mean clock arrival; the scan inputs'
# 0 lies below it.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.6]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "in_marker"
modes = ["func"]
input_ns = [0.025, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "in_row*"
modes = ["func"]
input_ns = [0.025, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.025, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "drain_credit"
modes = ["func"]
input_ns = [0.025, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 4.0]
output_ns = [0.0, 4.0]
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
# Macros
# =============================================================================
# The kit ships no model of the 64x256 macro, and its 256x128 model ORs the
# write data into the array: both are replaced by plain-overwrite models,
# taken from the change order's copy of the sources.

[[macro]]
name  = "fakeram_256x128"
model = ["build/1ghz/eco/src/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/1ghz/eco/src/sim/fakeram7_64x256.sv"]
