# ltl_port ECO on the routed database: setup repaired by threshold-voltage swaps
# alone. A swap keeps the cell's footprint and pins, so the routing stays as it is.
# This session only chooses the swaps and writes them to a list. Its extraction
# rewrites the nets' wires, and a database written from it lost four M2 patches of
# the detailed router that the GDS then lacked, so eco_apply.tcl makes the swaps
# on the routed database in a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics for each corner (the kit has one set of rules), read before
# the constraints so that the port budgets take the mean arrival from real wires,
# as in the stage reports and in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
write_spef $spef

# Without a source of estimates the resizer crashed in its first move; the SPEF
# read after them wins for every net.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LTL_ROOT)/constraints/ltl_port_func.sdc
set_propagated_clock [all_clocks]
report_wns
report_tns
report_worst_slack -min

# Each RVT cell on a path below the margin becomes its LVT twin, a round at a time.
# The resizer's own swap (repair_timing with footprint-keeping moves alone) crashed
# on this database in its first move.
set margin 5.0
set swaps {}
for {set round 0} {$round < 5} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 \
                      -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[string match *_ASAP7_75t_R $master]} {
                set twin [get_lib_cells -quiet */[string range $master 0 end-1]L]
                if {[llength $twin]} {
                    replace_cell $cell [lindex $twin 0]
                    lappend swaps [[sta::sta_to_db_inst $cell] getName] [get_name [lindex $twin 0]]
                    incr swapped
                }
            }
        }
    }
    puts "eco.tcl: round $round, $swapped cells swapped to LVT"
    if {!$swapped} {
        break
    }
}
report_wns
report_tns
report_worst_slack -min

# Slew
# A net whose own wire sets its slew can end just over the limit at sign-off's
# extraction: on a clean build three loads of a BUFx16f with 75 of them read
# 320.5 ps at FF against 320 ps. The driver of every pin within 5% of the limit
# becomes its LVT twin, unless that takes hold below zero.
source $::env(LTL_ROOT)/flow/common/slew_pins.tcl
lassign [slew_pins 0.05] slew_limit rows
set drivers [dict create]
foreach row $rows {
    set pin [get_pins [lindex $row 0]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {![catch {get_cells -of_objects $driver} cell] && $cell ne ""} {
            dict set drivers [get_full_name $cell] $cell
        }
    }
}
set slew_swaps 0
dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    set twin [get_lib_cells -quiet */[string range $master 0 end-1]L]
    if {![string match *_ASAP7_75t_R $master] || ![llength $twin]} {
        puts "eco.tcl: driver $name ($master) of a net near the slew limit left as it is"
        continue
    }
    replace_cell $cell [lindex $twin 0]
    if {[sta::worst_slack_cmd min] < 0} {
        replace_cell $cell [get_lib_cells */$master]
        puts "eco.tcl: driver $name kept as $master, since its twin broke hold"
        continue
    }
    lappend swaps [[sta::sta_to_db_inst $cell] getName] [get_name [lindex $twin 0]]
    incr slew_swaps
}
puts "eco.tcl: [llength $rows] pins within 5% of the slew limit ($slew_limit), $slew_swaps drivers swapped to LVT"

# A faster cell can only take hold margin away, and a hold buffer would need new routing.
set hold [sta::worst_slack_cmd min]
if {$hold < 0} {
    error "eco.tcl: the swaps left hold at [format %.1f [expr {$hold * 1e12}]] ps"
}

# The list holds the database's instance names, which keep the escapes that the
# timer's names drop (u_unpack.read_slot\[0\]$_SDFFE_PP1P_).
set file [open $::env(OBJECTS_DIR)/eco_swaps.txt w]
foreach {name master} $swaps {
    puts $file [list $name $master]
}
close $file
