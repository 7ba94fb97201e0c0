# Nathdwara-OBF top (obf), 1.0 GHz speed grade: limits of the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's macro power, scaled with the clock from 0.9 to 1.0 GHz
[power]
macro_mw.fakeram7_64x256 = 4.45

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# The port delays of the specification, unchanged in nanoseconds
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

# The outline of the 0.9 GHz top: the speed grade is a drop-in
# (535.68 x 267.84 um)
[[goal]]
figure = "die_area_um2"
max = 143480
