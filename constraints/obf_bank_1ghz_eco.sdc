# =============================================================================
# obf_bank_1ghz_eco.sdc : bank partition constraints of the change order at
# 1.0 GHz
# =============================================================================
# The change order of the speed grade is timed as the grade's bank, whose
# constraints are read below, with one budget refined: in_valid.
#
# The change order rebuilds the ingress logic behind in_valid (the pipeline's
# stall feeds the ingress registers' enables), and those paths cannot meet
# the grade's 0.265 ns inside the frozen layout (specification, change order
# at 1.0 GHz). The grade's routed top, which the change order leaves as it
# is, delivers in_valid to every bank at most 0.394 ns after the mean clock
# arrival at SS (u_bank3). The bank's in_valid budget is therefore 0.60 ns
# outside in func, 0.206 ns later than the top needs, and 0.365 ns inside.
# The boundary check holds the top to it. Every other port keeps the grade's
# budget, and shift keeps the grade's delays.

source constraints/obf_bank_1ghz.sdc

set obf_bank_in_valid_max 600
if {$mode eq "func"} {
    set_input_delay {*}$outside -max $obf_bank_in_valid_max [get_ports in_valid]
}
