# ltl_top after the clock tree: partition and SRAM clock branches, port budgets
# against the built tree, then repair

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

source $::env(LTL_ROOT)/flow/ltl_top/clock_branches.tcl

# Slew and capacitance with a fifth in hand, since the routes come out longer than
# placement's estimate: the third route left 624 pins over the slew limit at SS,
# most of them on long wires from partition outputs and into the management decoder.
repair_design -slew_margin 20 -cap_margin 20

# setup and hold at both corners
repair_timing -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
report_tns
report_wns
report_worst_slack -min

# scan enable hold
# The constraints hold scan_en low, so the repair above leaves its paths into the SE
# pins alone. Shift mode times them from the mean clock arrival like any input, so
# their hold is repaired here with the case analysis lifted. Their setup has the
# whole shift period and is left out meanwhile.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min

# legalize the delay and repair buffers
detailed_placement
check_placement -verbose
global_connect
