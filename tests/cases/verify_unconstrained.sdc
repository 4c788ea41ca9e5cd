# Functional constraints with the budgets of one request port taken off, so its
# registers are unconstrained.
source constraints/func.sdc
unset_input_delay -clock clk [get_ports req_load0_*]
