# ltl_top functional constraints with port 0's ingress slot arriving after the
# period, so that flat setup on core_clk must fail

source constraints/ltl_top_func.sdc
set_input_delay -clock core_clk -max 1500 [get_ports {p0_xbi_slot[*]}]
