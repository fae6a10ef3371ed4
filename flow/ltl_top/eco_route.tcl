# ltl_top ECO: the changed nets routed again, in a session without extraction (an
# extraction in the repair's session once left the detailed router 158,738
# violations), then fill. Writes 6_1_fill.odb for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)

# The router can stop with DRT-1231 at a pin that it finds no access point for, on a
# net that the repair never touched: on the fifth route, a scan input in the
# multicast fork, fifty minutes in. Every net of such a pin's cell loses its wires
# and the route starts again, up to three times. The pins come from this stage's
# logs, earlier attempts' included.
proc unreachable_pins {} {
    set pins {}
    foreach name [glob -nocomplain $::env(LOG_DIR)/eco_route*.log] {
        set log [open $name]
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $log]] {
            lappend pins $pin
        }
        close $log
    }
    lsort -unique $pins
}

set block [ord::get_db_block]
set cleared {}
for {set attempt 1} {1} {incr attempt} {
    set before [llength $cleared]
    foreach pin [unreachable_pins] {
        set inst [$block findInst [file dirname $pin]]
        if {$inst eq "NULL" || $inst in $cleared} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        lappend cleared $inst
        puts "eco_route.tcl: nets of [$inst getName] routed again for its pin access"
    }
    # A retry that clears nothing new would only repeat the last attempt.
    if {$attempt > 1 && [llength $cleared] == $before} {
        error "eco_route.tcl: detailed_route stopped with DRT-1231, and the logs name no new pin"
    }
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1} result]} {
        break
    }
    if {$result ne "DRT-1231" || $attempt >= 3} {
        error "eco_route.tcl: detailed_route stopped ($result) on attempt $attempt"
    }
}
if {![design_is_routed]} {
    error "eco_route.tcl: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
