# Stand-in views of ltl_port from its newest database, until the partition writes its own.
# One corner a session: with several loaded, the fast view gets the slow clock-to-output.

set corner $::env(VIEW_CORNER)
read_db $::env(PORT_DB)

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEWS)/ltl_port.lef
    exit
}

set libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib $::env($libs) {
    read_liberty $lib
}
read_sdc $::env(LTL_ROOT)/constraints/ltl_port_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A driving cell would be counted into every arc of the model, so the inputs get a
# plain transition instead.
set_input_transition 10 [all_inputs]

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$placed} {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(PORT_VIEWS)/ltl_port_$corner.lib
