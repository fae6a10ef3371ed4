# Hand-off views of the routed ltl_top after its ECO, one corner a session
# (VIEW_CORNER lef, slow, fast or typ). With several corners loaded, write_timing_model
# gives the fast view the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set views $::env(TOP_VIEWS)
read_db $::env(RESULTS_DIR)/6_final.odb

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/ltl_top.lef
    exit
}

set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
    read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PORT_VIEWS)/ltl_port_$corner.lib

# One set of extraction rules, so the three SPEF files differ only in name. The
# technology LEF gives the cuts no resistance, so they take the platform's values
# (V9 as V8).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/ltl_top_$corner.spef
read_spef $views/ltl_top_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name ltl_top_$corner $views/ltl_top_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3
