# Global route of the placed top, before the clock tree, for its overflow

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/place_groute_congestion.rpt \
    -allow_congestion -verbose
