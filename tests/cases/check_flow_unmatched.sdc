# =============================================================================
# check_flow_unmatched.sdc : bank constraints with two faults
# =============================================================================
# A name that matches nothing, and an output left without a delay.

source constraints/obf_bank.sdc

set_false_path -hold -from [get_ports no_such_port]
unset_output_delay -clock clk [get_ports {drain_data[5]}]
