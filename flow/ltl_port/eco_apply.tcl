# ltl_port ECO, second step: the swaps that eco.tcl chose, made on the routed
# database without any timing or extraction. Writes 6_1_fill.odb for the flow's
# final report and GDS.

read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set file [open $::env(OBJECTS_DIR)/eco_swaps.txt]
set count 0
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        error "eco_apply.tcl: unreadable line in eco_swaps.txt: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply.tcl: no cell $name"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_apply.tcl: no master $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $file
puts "eco_apply.tcl: $count cells swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
