# Nathdwara-OBF top (obf), low-power revision: limits of the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "shrink_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_updates_per_cycle"
min = 2.0

[[goal]]
figure = "bench_drain_rows_per_cycle"
min = 1.0

# Outline at RTL freeze: the L's bounding box at 53% bank utilization
# (535.68 x 267.84 um)
[[goal]]
figure = "die_area_um2"
max = 143480

# Power on the sustained workload at the typical corner, at least 10% below
# revision B's
[[goal]]
figure = "power_mw"
max = 138.0
