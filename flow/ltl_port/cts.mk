# ltl_port clock tree settings, read through config.mk; a change restarts the run at the tree

export PRE_CTS_TCL = $(PORT_FLOW)/clock_tree.tcl

# SLVT buffers, the only SLVT cells: the latest core_clk flop came to 286 ps at SS
# with LVT buffers and 238 ps with SLVT ones, against a budget of 275 ps. The gates
# are clustered by unit, which keeps their own tree to two levels, and dummy loads
# are left out, which saved 625 cells and a few ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL \
    -macro_clustering_size 12 -macro_clustering_max_diameter 30

# Port budgets follow the tree, so the SDC is read again after it and timing is
# repaired there. ORFS has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PORT_FLOW)/repair_cts.tcl
export PORT_SDC_FILE = $(SDC_FILE)

# repair margins after the tree, in ps (route.mk has global routing's)
export CTS_SETUP_MARGIN = 5
export CTS_HOLD_MARGIN = 10
