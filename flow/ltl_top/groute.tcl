# Global route of the placed top, before the clock tree, for its overflow. Five rounds
# of rip-up: past them each round took 20 minutes.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)

# The clock nets have no tree yet: core_clk alone has 2,800 sinks, and its Steiner tree
# saturated the router's edge counters (GRT-0229). They are left out here.
set block [ord::get_db_block]
foreach port [concat core_clk [lmap n {0 1 2 3 4 5 6 7} {list p${n}_tx_clk p${n}_rx_clk}]] {
    foreach name $port {
        [[$block findBTerm $name] getNet] setSpecial
    }
}

global_route -congestion_report_file $::env(REPORTS_DIR)/place_groute_congestion.rpt \
    -allow_congestion -overflow_iterations 5 -verbose
