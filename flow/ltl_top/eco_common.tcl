# Steps shared by the top's ECO rounds (eco_repair.tcl, eco_hold.tcl)

# cells as routed: name -> {master location orientation}
proc eco_routed_cells {block} {
    set routed [dict create]
    foreach inst [$block getInsts] {
        dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $routed
}

# Nets that the repair changes get placement estimates, since they have no route
# yet. Global-route estimates would serve better, but the guides in the database
# are those of the global route: the repair before detailed routing changed nets
# after them, and the resizer stopped on such a net (RSZ-0074). Every other net keeps
# sign-off's extraction, read after the estimate so that it wins.
# The global route of the top never came free of overflow at the partitions'
# corners. With the default rounds, the incremental route of the third route's
# 2,341 changed nets was still in maze routing after half an hour; with five it
# took a minute.
proc eco_parasitics {} {
    remove_fillers
    source $::env(LTL_ROOT)/flow/ltl_top/partition_class.tcl
    global_route -start_incremental -congestion_iterations 5 -allow_congestion
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
}

# Only new and resized cells are legalised; the rest stay where they are routed.
proc eco_legalise {block routed} {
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
}

# signal nets of every new, resized or moved cell: name -> net
proc eco_changed_nets {block routed} {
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
    return $changed
}

# The nets lose their wires and get guides from the incremental global route.
proc eco_reroute {changed} {
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
}
