# =============================================================================
# obf_bank_1ghz.sdc : bank partition constraints of the 1.0 GHz speed grade
# =============================================================================
# The speed grade is the base revision's bank built for a core clock of
# 1.0 GHz. The functional period and the port shares differ from the base
# constraints, which are read below and give every other value with its
# reason:
#
#   clk, func    1000 ps   the grade's core clock
#   clk, shift  10000 ps   scan shift, unchanged
#   uncertainty  35 / 8 ps setup / hold, unchanged
#   inputs        700 ps   70% of the period outside; at least 25 ps, the
#                          top's earliest change at FF less 10 ps
#   outputs       700 ps   70% of the period outside
#   scan ports    700 ps   the other ports' share in func, 4 ns in shift
#
# The top's transport to u_bank3 and the drain gather from u_bank1 run the
# length of the spine, and at 1.0 ns they took up to 0.65 ns after the mean
# clock arrival on the inputs and 0.67 ns before it on the outputs, against
# the base's 40% and 60%. The bank registers every port beside its pin and
# keeps 0.265 ns on both sides.

set obf_func_period_ps 1000
set obf_bank_in_share  0.70
set obf_bank_out_share 0.70
source constraints/obf_bank.sdc

# The functional inputs' least delay. The routed top changes no bank input
# earlier than 35.0 ps after the mean clock arrival at FF (u_bank3's rst_n;
# the others from 37.9 ps), so 10 ps below that are given to the bank, in
# both modes, in place of the base's 0. It replaces the base file's -min on
# the same ports; the scan inputs keep 0. The boundary check holds the top to
# it at FF.
set obf_bank_in_min 25
set_input_delay {*}$outside -min $obf_bank_in_min $bank_inputs
