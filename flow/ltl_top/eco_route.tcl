# ltl_top ECO: the changed nets routed again, in a session without extraction (an
# extraction in the repair's session once left the detailed router 158,738
# violations), then fill. Writes 6_1_fill.odb for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_INPUT)
# the router's own fixed thread count (mk/flow_top.mk)
set_thread_count $::env(TOP_ROUTE_THREADS)

# The router's passes, given one at a time. With its own schedule the router
# stopped twice on the fifth route with DRT-1231 (a scan input without an access
# point) in its third pass, whose tiles are offset by five routing cells: the error
# is raised when none of a pin's access points lies inside the tile. On the epoch
# settle partition's top the router's incremental first pass (ripup mode 3), which
# routes the changed nets alone, stopped the same way 4 minutes in, on the SE pin of
# a u_mcast slot register whose net the repair had not touched. The flow's own
# detailed route, on the same cells before the repair, had passed its first pass,
# which rips up and routes every net (mode 1) at the same tile offset, without that
# error. So the first pass here is that one, at the cost of a pass over the whole
# die, and the rest repair at violations only (mode 0) at offsets -2 and 0, with
# rising marker costs. (With an incremental first pass and a
# second one in mode 1, the sixth route's ECO went 1,021, 443, 33, 8, 2 and then 1
# violation in 50 minutes.)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -single_step_dr -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 1 true
drt::step_dr 7 -2 3 8 8 8 0.95 0 true
set marker_cost 32
for {set pass 0} {$pass < 14} {incr pass} {
    drt::step_dr 7 [expr {$pass % 2 ? -2 : 0}] 8 8 $marker_cost 8 0.95 0 true
    if {$pass % 2} {
        set marker_cost [expr {$marker_cost * 2}]
    }
}
drt::step_end
if {![design_is_routed]} {
    error "eco_route.tcl: nets left unrouted"
}

# The route's keep-outs at the partitions' edges go once both routers are done.
source $::env(LTL_ROOT)/flow/ltl_top/keepouts.tcl
ltl_drop_keepouts [ord::get_db_block]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
