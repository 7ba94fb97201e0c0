# =============================================================================
# obf_bank_revb.sdc : bank partition constraints of revision B
# =============================================================================
# Revision B is the base bank at 0.9 GHz with port budgets that the routed
# top meets. The base constraints are read below and give every other value
# with its reason:
#
#   inputs     778 ps   70% of the period outside; at least 15 ps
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

# Least delays. The functional inputs take 15 ps in place of 0: the base top
# changes none earlier than 34.6 ps, but a top placed anew changed one at
# 23.7 ps. Every output must hold for 15 ps, 14.1 ps beyond what the base top
# needs. The scan inputs keep 0.
set obf_bank_in_min  15
set obf_bank_out_min -15
set_input_delay  {*}$outside -min $obf_bank_in_min  $bank_inputs
set_output_delay {*}$outside -min $obf_bank_out_min $bank_outputs
set_output_delay {*}$outside -min $obf_bank_out_min $scan_outputs
