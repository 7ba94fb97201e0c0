# =============================================================================
# obf_bank_1ghz.toml : sign-off of the bank partition, 1.0 GHz speed grade
# =============================================================================

include = "signoff/obf_bank_1ghz.limits.toml"
design = "designs/obf_bank_1ghz.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is the grade's routed and filled bank, built in a folder of its
# own. CI's early check names the placed DEF on its command line.

[vars]
build = "build/1ghz"

[files]
synth = "$build/obf_bank/1_synth.v"
def = "$build/obf_bank/6_final.def"
gds = "$build/obf_bank/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/obf_bank_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obf_bank_1ghz.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# Every port has a register on each side. The top's register and the wire
# along the spine take 70% of the 1.0 ns cycle ahead of an input and after an
# output, as the specification's speed grade section derives. No input
# changes earlier than 25 ps after the mean clock arrival (the top's earliest
# at FF, 35.0 ps, less 10 ps); the scan inputs' 0 lies below it.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.7]
output_ns = [0.0, 0.7]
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
# write data into the array: both are replaced by plain-overwrite models.

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
