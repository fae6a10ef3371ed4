# ltl_top ECO, second round: hold, and the slew that the first round's route and
# this round's hold buffers leave, on the first round's routed database at sign-off's
# extraction of it. Writes the repaired database with guides for the changed nets;
# eco_route.tcl routes them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LTL_ROOT)/flow/ltl_top/eco_common.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set routed [eco_routed_cells $block]

eco_parasitics

# The port budgets take as reference the register whose clock arrives nearest the
# mean, chosen when the constraints are read. The first round read them before both
# corners' extraction was in, and its reference for core_rst_n came out about 10 ps
# later than sign-off's at FF, which left that input 4.6 ps short of hold. Here the
# constraints are read after the extraction.
set ::clock_tree_built 1
read_sdc $::env(LTL_ROOT)/constraints/ltl_top_flow.sdc
set_propagated_clock [all_clocks]

# The partition's fast view is optimistic for hold, within its stated error, on
# paths that start at its outputs, and flat timing of the seventh route missed 15
# window outputs into the bank registers by up to 1.1 ps. The round takes the
# views' delays 10% early (ECO_VIEW_EARLY) in place of the constraints' 5%.
if {[info exists ::env(ECO_VIEW_EARLY)]} {
    set_timing_derate -early $::env(ECO_VIEW_EARLY) -cell_delay [get_lib_cells */ltl_port]
}
report_worst_slack -max
report_worst_slack -min

# Slew before and after the hold repair: the first round's route can leave a pin
# over the limit at this extraction, and a hold buffer loads the net that it taps.
# The last hold pass takes back what the second slew repair's resizing may cost.
eco_repair_slew $block slew_split_hold_a
repair_timing -hold -hold_margin 8 -skip_buffer_removal -verbose
# repair_design estimates the nets that the hold repair changed from the global
# route, whose guides predate the hold buffers, and stops there (RSZ-0074): they
# get placement estimates again, and every other net sign-off's extraction.
eco_estimate_parasitics
eco_repair_slew $block slew_split_hold_b
repair_timing -hold -hold_margin 8 -skip_buffer_removal -verbose
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

eco_legalise $block $routed
set changed [eco_changed_nets $block $routed]
puts "eco_hold.tcl: [dict size $changed] nets to route again"
eco_reroute $changed
write_db $::env(ECO_OUTPUT)
