# ltl_top routing and finishing settings, read through config.mk; a change restarts the run at global routing

# The kit's technology LEF has no antenna rules and no diode cell.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Repair margins at global routing, in ps. On the fourth route the repair left the
# worst path at -9.9 ps at global-route parasitics and the flow's report read
# -70.1 ps once the same database was routed and extracted, so setup is repaired
# with most of that gap as margin.
# Hold: the fifth route's repair reached +8.0 ps here and sign-off read -19.4 ps at
# FF, on the window outputs into the bank registers (the partitions' clock pins
# came early, see clock_rebalance.tcl) and on the reset input into u_rst. At 25 ps
# the repair found 3,796 endpoints and placed about 40 buffers a minute, so 15 ps.
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN = 15

# The global-route estimate's bias at the partitions' and SRAMs' clock pins against
# sign-off's extraction, measured on the fifth route (clock_bias.py).
export CLOCK_BIAS = $(TOP_FLOW)/clock_bias.tsv

# The partition's layout from its hand-off views goes into the top's GDS. The SRAMs
# have none (the platform allows their cells to stay empty).
export ADDITIONAL_GDS = $(PORT_VIEWS)/ltl_port.gds

# the router's own layer settings
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# Layers by resistance as well as room: on the same top, the clock's estimated
# insertion fell from 616 to 535 ps and hold from -68 to -18 ps.
export ENABLE_RESISTANCE_AWARE = 1

# Twenty passes of the detailed router. On the fourth route its violations stood
# at 124 from the seventh pass on, at about two minutes a pass, most of them wires
# beside the M7 straps over the partitions (now kept out at global routing, see
# partition_class.tcl), and the stock 64 passes would have taken two hours more.
export DETAILED_ROUTE_END_ITERATION = 20

# The clock is balanced again at global-route parasitics, then setup and hold are
# repaired there in the detailed router's session, before it starts.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/detail_route_pre.tcl

# Thirty rounds of rip-up left 70 routing cells one wire over, all at the corners of
# the partitions and in the column channel between u_port3 and u_port5, and the
# stock arguments then stop the flow. The detailed router takes those wires.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# No repair of the flow's own at global routing. On the routed-to-be top,
# repair_design at global-route parasitics took 75 minutes for 33,000 of 37,800 nets
# and was stopped; global_route_post.tcl repairs setup and hold alone.
export SKIP_INCREMENTAL_REPAIR = 1
