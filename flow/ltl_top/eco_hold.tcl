# ltl_top ECO, second round: hold alone, on the first round's routed database at
# sign-off's extraction of it. Writes the repaired database with guides for the
# changed nets; eco_route.tcl routes them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# parasitics
remove_fillers
source $::env(LTL_ROOT)/flow/ltl_top/partition_class.tcl
global_route -start_incremental -congestion_iterations 5 -allow_congestion
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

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
# window outputs into the bank registers by up to 1.1 ps. The last round takes the
# views' delays 10% early (ECO_VIEW_EARLY) in place of the constraints' 5%.
if {[info exists ::env(ECO_VIEW_EARLY)]} {
    set_timing_derate -early $::env(ECO_VIEW_EARLY) -cell_delay [get_lib_cells */ltl_port]
}
report_worst_slack -max
report_worst_slack -min

repair_timing -hold -hold_margin 8 -skip_buffer_removal -verbose
report_worst_slack -max
report_worst_slack -min

# new cells legalised, the rest held
set held {}
dict for {name state} $routed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] getName] eq [lindex $state 0] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, resized or moved cells routed again
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_hold.tcl: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_iterations 5 -allow_congestion
write_db $::env(ECO_OUTPUT)
