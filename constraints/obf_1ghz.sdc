# =============================================================================
# obf_1ghz.sdc : top-level constraints of the 1.0 GHz speed grade
# =============================================================================
# The speed grade is the base revision's top built for a core clock of
# 1.0 GHz. Only the functional period differs from the base constraints, which
# are read below and give every other value with its reason:
#
#   clk, func    1000 ps   the grade's core clock (specification, speed grade)
#   clk, shift  10000 ps   scan shift, unchanged
#   pclk        10000 ps   APB, unchanged in both modes
#   port delays            the specification's, unchanged in nanoseconds, so
#                          each core port path keeps 111 ps less inside
#   crossings   1000 ps    one core period, as in the base (already 1000)
#   scan ports    400 ps   40% of the core period in func, 4 ns in shift

set obf_func_period_ps 1000
source constraints/obf.sdc
