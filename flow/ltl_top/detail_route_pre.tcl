# ltl_top before detailed routing: setup and hold repaired at global-route
# parasitics, in a session of its own after the clock balance

# The tree step's repair saw the logic band's long wires at the platform's average
# resistance, while the global router put some of them on M2 (46 ohm/um). One mux
# select of the multicast fork then took 820 ps across 115 um, and the top stood at
# -728 ps here against -16 ps after the tree. The resizer's buffer removal left the
# router's edge usage below zero (GRT-0228) when the changed nets were routed again,
# so it is left out.
# In the global-route session, right after the clock balance, the repair stopped at
# once (EST-0104, inconsistent parasitics state), so it runs here.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The repair may route its changed nets again on the global router's grid before
# the first global_route call of this session, so the partitions take the router's
# class before it. global_route gives them back the LEF's class when it returns.
source $::env(LTL_ROOT)/flow/ltl_top/partition_class.tcl
ltl_partition_class PAD
estimate_parasitics -global_routing

# Slew first: on the third route a BUFx2 drove 91 fF across the management decoder
# with a 605 ps slew, and its AND2 load took 402 ps. At global-route parasitics this
# inserted 964 buffers in 660 nets in 4.5 minutes. On the fifth route a margin of
# 10% left four pins over the limit at sign-off's extraction (worst 381 ps against
# 320 ps), so the margin is 20%.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
check_placement -verbose

# The detailed router that follows in this session runs at its own fixed thread
# count (mk/flow_top.mk); the repair above ran at the flow's.
set_thread_count $::env(TOP_ROUTE_THREADS)
