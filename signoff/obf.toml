# =============================================================================
# obf.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/obf.limits.toml"
design = "design.json"

# =============================================================================
# Built files
# =============================================================================
# The layout is the placed database until the top is routed.

[files]
synth = "build/obf/1_synth.v"
def = "build/obf/3_place.def"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/obf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/obf.sdc"]

# =============================================================================
# Port budgets
# =============================================================================
# The specification's budgets hold in both modes. shrink_ready has no budget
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
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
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
# Macros
# =============================================================================
# The bank partition is taken by its abstract from the placed partition. The
# kit ships no model of the 64x256 macro, and its 256x128 model ORs the write
# data into the array: both are replaced by plain-overwrite models.

[[macro]]
name = "obf_bank"
lef = "build/obf_bank/obf_bank.lef"
lib = { slow = "build/obf_bank/obf_bank_slow.lib", typical = "build/obf_bank/obf_bank_typ.lib", fast = "build/obf_bank/obf_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
