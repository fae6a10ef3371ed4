# ltl_top detailed route after the ECO, as the flow's own step. The flow's step
# refuses a database whose global routes came from an incremental run (no routes
# in memory), though its guides are complete, so the router is called here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "eco_route.tcl: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
