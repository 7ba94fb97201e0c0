# =============================================================================
# obf_bank_revb.sdc : bank partition constraints of revision B
# =============================================================================
# Revision B is the base bank at 0.9 GHz with port budgets that the routed
# top meets. The base constraints are read below and give every other value
# with its reason:
#
#   inputs     778 ps   70% of the period outside; at least 25 ps
#   outputs    778 ps   70% of the period outside; held 15 ps
#   scan ports 778 ps   the other ports' share in func, 4 ns in shift
#
# The base top delivers inputs up to 668 ps after the mean clock arrival and
# takes outputs up to 702 ps before the next, against the base's 444 and
# 667 ps. At FF it changes no input earlier than 34.6 ps, and it needs one
# output (u_bank2's drain_data[30]) held 0.9 ps past the mean arrival.

set obf_bank_in_share  0.70
set obf_bank_out_share 0.70
source constraints/obf_bank.sdc

# Least delays. The functional inputs take 25 ps in place of 0, which leaves
# 9.6 ps below the top's earliest change, and every output must hold for
# 15 ps, 14.1 ps beyond what the top needs. The scan inputs keep 0.
set obf_bank_in_min  25
set obf_bank_out_min -15
set_input_delay  {*}$outside -min $obf_bank_in_min  $bank_inputs
set_output_delay {*}$outside -min $obf_bank_out_min $bank_outputs
set_output_delay {*}$outside -min $obf_bank_out_min $scan_outputs
