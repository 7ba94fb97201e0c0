# =============================================================================
# obf_bank_1ghz.sdc : bank partition constraints of the 1.0 GHz speed grade
# =============================================================================
# The speed grade is the base revision's bank built for a core clock of
# 1.0 GHz. Only the functional period differs from the base constraints, which
# are read below and give every other value with its reason:
#
#   clk, func    1000 ps   the grade's core clock (specification, speed grade)
#   clk, shift  10000 ps   scan shift, unchanged
#   uncertainty  35 / 8 ps setup / hold, the specification's, unchanged
#   inputs        400 ps   40% of the period outside, as in the base
#   outputs       600 ps   60% of the period outside, as in the base
#   scan ports    400 ps   the inputs' share in func, 4 ns in shift
#
# The port shares stay those of the base: the top's registers at the bank's
# edge and the spine's hop scale with the period, and the specification's
# speed grade section gives each side's budget at 1.0 ns.

set obf_func_period_ps 1000
source constraints/obf_bank.sdc
