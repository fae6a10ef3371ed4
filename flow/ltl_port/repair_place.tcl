# Repair after global placement: the scan enable's tree, then setup at both corners
# with the flow's derates and uncertainty. Detailed placement legalizes what moves.

# scan enable
# The functional constraints hold scan_en low, so neither buffer_ports nor
# repair_design touches it, and the port drove all 8,802 SE pins itself. Its input
# buffer and tree are built here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
set pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -net scan_en -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name scan_en_buffer \
    -location [list [expr {double([$pin xMin]) / $micron}] 1.2]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# setup
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# supply pins of the cells added here
global_connect
