# =============================================================================
# obf_bank_eco.toml : sign-off of the change order's bank partition
# =============================================================================

include = "signoff/obf_bank.limits.toml"
name = "obf_bank-eco"
design = "build/eco/src/obf_bank.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is the ECO on the base routed bank. The synthesized netlist is
# that of the changed RTL, which the final netlist is proved equal to.

[vars]
layout = "build/eco/obf_bank"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# =============================================================================
# Frozen base
# =============================================================================
# Compared with the base routed bank. Ports, pin shapes and order, outline and
# the clock tree stay as they are, so any new flop would show here. Moved
# cells are held to the change order's limit of 300 below rather than frozen.

[frozen]
start = "build/obf_bank/6_final.def"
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
sdc  = ["constraints/obf_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/obf_bank.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# The base bank's budgets: 40% of the cycle ahead of an input and 60% after
# an output go to the top's register and the wire.

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.667]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, so the RTL ties the scan outputs to 0"

# =============================================================================
# Macros
# =============================================================================
# The kit ships no model of the 64x256 macro, and its 256x128 model ORs the
# write data into the array: both are replaced by plain-overwrite models,
# taken from the change order's copy of the sources.

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco/src/sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco/src/sim/fakeram7_64x256.sv"]
