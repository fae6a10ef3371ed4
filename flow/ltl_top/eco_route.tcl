# ltl_top ECO: the changed nets routed again, in a session without extraction (an
# extraction in the repair's session once left the detailed router 158,738
# violations), then fill. Writes 6_1_fill.odb for the flow's final report and GDS.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_INPUT)
# the router's own fixed thread count (mk/flow_top.mk)
set_thread_count $::env(TOP_ROUTE_THREADS)

# Pins that an earlier try of this route named in DRT-1231 (a pin without an access
# point, mk/flow_top.mk): their nets lose their wires too and are routed again on
# the guides that they keep from the global route.
if {$::env(ECO_DESTROY_PINS) ne "" && [file exists $::env(ECO_DESTROY_PINS)]} {
    set block [ord::get_db_block]
    set fh [open $::env(ECO_DESTROY_PINS)]
    set lines [split [read $fh] "\n"]
    close $fh
    foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        set slash [string last / $line]
        set inst_name [string range $line 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco_route.tcl: no instance for the DRT-1231 pin $line"
        }
        set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_route.tcl: no net on the DRT-1231 pin $line"
        }
        set net [$iterm getNet]
        if {[llength [$net getGuides]] == 0} {
            error "eco_route.tcl: net [$net getName] of $line has no guides"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco_route.tcl: wires of [$net getName] destroyed for $line"
    }
}

# The router's passes, given one at a time. With its own schedule the router
# stopped twice on the fifth route with DRT-1231 (a scan input without an access
# point) in its third pass, whose tiles are offset by five routing cells: the error
# is raised when none of a pin's access points lies inside the tile. The first pass
# is ECO_FIRST_MODE: 3 routes the nets without wires alone; 1 rips up and routes
# every net, at the cost of a pass over the whole die. On the epoch settle
# partition's top the incremental first pass stopped with DRT-1231 4 minutes in, on
# the SE pin of a u_mcast slot register whose net the repair had not touched, while
# the flow's own route, on the same cells before the repair, had passed its mode-1
# first pass at the same tile offset. mk/flow_top.mk tries mode 3 with the named
# pins' nets unrouted too, then mode 1. The rest repair at violations only (mode 0)
# at offsets -2 and 0, with rising marker costs. (With an incremental first pass and
# a second one in mode 1, the sixth route's ECO went 1,021, 443, 33, 8, 2 and then 1
# violation in 50 minutes.)
set first_mode $::env(ECO_FIRST_MODE)
if {$first_mode ni {1 3}} {
    error "eco_route.tcl: ECO_FIRST_MODE is $first_mode, not 1 or 3"
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -single_step_dr -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 $first_mode true
drt::step_dr 7 -2 3 8 8 8 0.95 0 true
set marker_cost 32
for {set pass 0} {$pass < 14} {incr pass} {
    drt::step_dr 7 [expr {$pass % 2 ? -2 : 0}] 8 8 $marker_cost 8 0.95 0 true
    if {$pass % 2} {
        set marker_cost [expr {$marker_cost * 2}]
    }
}
drt::step_end
if {![design_is_routed]} {
    error "eco_route.tcl: nets left unrouted"
}

# The route's keep-outs at the partitions' edges go after the last round's route
# (ECO_DROP_KEEPOUTS 1). A round that another follows keeps them, since the next
# round's global and detailed routes need them: when the first round dropped them,
# the second round's route left a short on M6 at u_port3's east edge between a
# window SRAM's write-data net, the partition's obstruction and a VDD pin.
if {$::env(ECO_DROP_KEEPOUTS)} {
    source $::env(LTL_ROOT)/flow/ltl_top/keepouts.tcl
    ltl_drop_keepouts [ord::get_db_block]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
