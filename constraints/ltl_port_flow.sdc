# ltl_port as the flow reads it: the functional constraints with scan_en left free,
# so that placement and hold repair also see the shift paths into every SI pin

source $::env(LTL_ROOT)/constraints/ltl_port_func.sdc

# scan_en free in the flow
unset_case_analysis [get_ports scan_en]

# scan_en between clocks
# scan_en has a budget on every clock, so its delay on one clock also reaches the
# registers of the other two, tx_clk and rx_clk among them. Those paths are bounded
# by the core period, the shortest, and not checked for hold, because the clocks are
# asynchronous.
set clock_names {core_clk tx_clk rx_clk}
foreach launch $clock_names {
    set others [get_clocks [lsearch -all -inline -not -exact $clock_names $launch]]
    # scan_en from one clock's budget to another clock's registers
    set_max_delay 941 -ignore_clock_latency -from [get_clocks $launch] -through [get_ports scan_en] -to $others
    # no hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to $others
}
