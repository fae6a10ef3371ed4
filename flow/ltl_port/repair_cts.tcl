# ltl_port after the clock tree: port budgets against the built tree, then repair

# The port delays count from the mean clock arrival at the registers (at_mean_arrival
# in the SDC), which gets a reference pin only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC_FILE)
estimate_parasitics -placement

# The platform's *xp* pattern bars the kit's delay cells, so hold repair had BUFx2
# alone, and a clean build's hold buffers came to 8.00% of the cell area. Freed here,
# the tree's repair took 4,346 buffers instead of 6,243 (7.70% at global routing).
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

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

# legalize the repair buffers and resized cells
detailed_placement
check_placement -verbose
global_connect
