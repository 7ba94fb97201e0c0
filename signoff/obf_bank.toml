# =============================================================================
# obf_bank.toml : sign-off configuration of the bank partition
# =============================================================================

include = "signoff/obf_bank.limits.toml"
design = "designs/obf_bank.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is the routed and filled bank. CI's early check names the placed
# DEF on its command line.

[files]
synth = "build/obf_bank/1_synth.v"
def = "build/obf_bank/6_final.def"
gds = "build/obf_bank/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/obf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obf_bank.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Every port has a register on each side. The top's register and the wire
# take 40% of the cycle ahead of an input and 60% after an output, as the
# specification's bank budgets derive.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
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
# write data into the array: both are replaced by plain-overwrite models.

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
