# Global routing of the top, before the router starts

source $::env(LTL_ROOT)/flow/ltl_top/partition_class.tcl

# Signals and clocks route on M2 to M7 from here on, and the detailed router takes
# its range from this setting. The floorplan's setting (fastroute.tcl) keeps M8 in
# the range at zero capacity, which the placer's congestion estimate still reads,
# because a BLOCK-class partition left the router no way across it on M7.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router gets all of M7's tracks, while the placer kept 15% back. A 0.57 um
# routing cell holds 8.9 M7 tracks, and the 15% left it 6 or 7, and 3 where a strap
# runs. Row B's north wires cross row A at four a cell, so the router pushed them
# sideways through the pin band, over capacity there (1,590 overflowing cells after
# five rounds on the placed top, against 39 with all tracks). Over a partition M7
# carries only straight crossings, with no pin to reach.
set_global_routing_layer_adjustment M7 0.0

# The flow's later incremental calls (after power recovery) take no arguments of
# ours and stop at the same congestion that GLOBAL_ROUTE_ARGS lets through, so every
# call in this step goes on with it.
if {[info commands ltl_global_route] eq ""} {
    rename global_route ltl_global_route
    proc global_route {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ltl_global_route {*}$args
    }
}

# Keep-outs at the partitions' east and west edges, for both routers. On the fifth
# route the detailed router left 24 violations at three partitions' east edges, each
# a top net that ran down M7 a track or two inside the partition's obstruction and
# dropped to M6 there to reach the 1.08 um margin, its M6 (or an M4 end) on the
# obstruction. M7 is kept out of the last 0.30 um inside each obstruction's side edge
# and M2, M4 and M6 out of the first 0.10 um beyond it, so that every descent from M7
# lands in the margin with room for its via. They stop 0.60 um short of the north and
# south edges, where the partition's pins lie in the margins beside its corners (the
# fourth route's whole-margin blockages met those pins). They stay in the database.
# M2 joined after the sixth route, whose one violation left at sign-off was an M2
# wire 0.01 um from u_port6's west obstruction.
proc ltl_edge_keepouts {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set master [[ord::get_db] findMaster ltl_port]
    set m6 [$tech findLayer M6]
    set obs_x0 ""
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $m6} {
            set obs_x0 [expr {$obs_x0 eq "" ? [$box xMin] : min($obs_x0, [$box xMin])}]
            set obs_x1 [expr {![info exists obs_x1] ? [$box xMax] : max($obs_x1, [$box xMax])}]
        }
    }
    if {$obs_x0 eq ""} {
        error "global_route.tcl: no M6 obstruction in the partition's abstract"
    }
    set inside [ord::microns_to_dbu 0.30]
    set outside [ord::microns_to_dbu 0.10]
    set clear [ord::microns_to_dbu 0.60]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            error "global_route.tcl: [$inst getName] is not in R0"
        }
        set box [$inst getBBox]
        set y0 [expr {[$box yMin] + $clear}]
        set y1 [expr {[$box yMax] - $clear}]
        set west [expr {[$box xMin] + $obs_x0}]
        set east [expr {[$box xMin] + $obs_x1}]
        foreach {layer x0 x1} [list \
                M7 [expr {$west}] [expr {$west + $inside}] \
                M7 [expr {$east - $inside}] [expr {$east}] \
                M6 [expr {$west - $outside}] [expr {$west}] \
                M6 [expr {$east}] [expr {$east + $outside}] \
                M4 [expr {$west - $outside}] [expr {$west}] \
                M4 [expr {$east}] [expr {$east + $outside}] \
                M2 [expr {$west - $outside}] [expr {$west}] \
                M2 [expr {$east}] [expr {$east + $outside}]] {
            odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
            incr count
        }
    }
    if {$count != 64} {
        error "global_route.tcl: $count edge keep-outs, expected 64 (8 partitions)"
    }
    puts "global_route.tcl: $count keep-outs at the partitions' east and west edges"
}
ltl_edge_keepouts
