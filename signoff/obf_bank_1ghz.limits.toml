# Nathdwara-OBF bank partition (obf_bank), 1.0 GHz speed grade: limits of the specification
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The specification's macro power, scaled with the clock from 0.9 to 1.0 GHz
[power]
macro_mw.fakeram_256x128 = 3.34

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The outline of the 0.9 GHz bank: the speed grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 12830
