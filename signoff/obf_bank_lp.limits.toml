# Nathdwara-OBF bank partition (obf_bank), low-power revision: limits of the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the bank at 53% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 12830

# Power on the sustained workload at the typical corner, at least 10% below
# revision B's
[[goal]]
figure = "power_mw"
max = 27.5
