# ltl_top functional constraints with port 0's ingress slot late by a period

source constraints/ltl_top_func.sdc
set_input_delay -clock core_clk -max 1500 [get_ports {p0_xbi_slot[*]}]
