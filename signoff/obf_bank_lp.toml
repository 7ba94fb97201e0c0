# =============================================================================
# obf_bank_lp.toml : sign-off of the bank partition, revision C
# =============================================================================

include = "signoff/obf_bank_lp.limits.toml"
name = "obf_bank_lp"
design = "build/lp/src/obf_bank.json"

# =============================================================================
# Built files
# =============================================================================
# Revision C's routed and filled bank, with revision B's spare groups and
# decap cells, built in a folder of its own from the patched copy of the RTL,
# in which every SRAM is clocked through a clock gate of its own. CI's early
# check names the placed DEF on its command line.

[vars]
build = "build/lp"

[files]
synth = "$build/obf_bank/1_synth.v"
def = "$build/obf_bank/6_final.def"
gds = "$build/obf_bank/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/obf_bank_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obf_bank_revb.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Revision B's budgets. Every port has a register on each side. The top takes
# 70% of the 1.111 ns cycle ahead of an input and after an output, 110 ps and
# 76 ps beyond the latest that the base top was measured to need. No input
# changes earlier than 15 ps after the mean clock arrival, and every output
# holds 15 ps. The scan inputs' 0 lies below the 15 ps.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.778]
output_ns = [-0.015, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 4.0]
output_ns = [-0.015, 4.0]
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
# write data into the array: both are replaced by plain-overwrite models.

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
