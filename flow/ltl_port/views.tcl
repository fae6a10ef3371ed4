# Hand-off views of the routed ltl_port, one corner a session (VIEW_CORNER lef, slow,
# fast or typ). With several corners loaded, write_timing_model gives the fast view
# the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set views $::env(PORT_VIEWS)
read_db $::env(RESULTS_DIR)/6_final.odb

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/ltl_port.lef
    exit
}

set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}

# The kit has one set of extraction rules, so the three SPEF files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ltl_port_$corner.spef
read_spef $views/ltl_port_$corner.spef

# The constraints come without set_driving_cell, which write_timing_model would count
# into every arc. The port delays follow the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ltl_port_$corner $views/ltl_port_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3
