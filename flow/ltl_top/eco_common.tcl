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
    eco_estimate_parasitics
}

# Placement estimates for every net, then sign-off's extraction of both corners over
# them, so that only the nets that a repair changed keep the estimate.
proc eco_estimate_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
}

# Slew and capacitance: repair_design, then a split of each net that it leaves.
# repair_design buffers a net by its own wire estimate. On the sixth route it left 13
# scan-enable pins of u_mcast.entry_slot at up to 0.352 ns at sign-off's extraction,
# at every corner alike: a BUFx24 driving 17 loads over 63 um of routed wire, where
# the slew is the wire's, not the driver's. Each net of cells that still has a load
# within 5% of its limit at the parasitics in force (sign-off's extraction, or the
# placement estimate of a net that the repair changed) gets its loads split in two
# along the longer side of their box, and the half farther from the driver a buffer
# of its own at those loads' centre. The buffers are named PREFIX_N. Returns the
# split nets: name -> net.
proc eco_repair_slew {block prefix} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    source $::env(LTL_ROOT)/flow/common/slew_pins.tcl
    set slew_margin 0.05
    lassign [slew_pins $slew_margin] slew_limit rows
    set slew_nets [dict create]
    foreach row $rows {
        lassign $row name limit slew
        # the report's names are the database's, with or without the brackets escaped
        set separator [string last / $name]
        set iterm NULL
        foreach inst_name [list [string range $name 0 [expr {$separator - 1}]] \
            [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$separator - 1}]]]] {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $name [expr {$separator + 1}] end]]
                break
            }
        }
        if {$iterm eq "NULL"} {
            error "eco_repair_slew: no pin $name of the slew report"
        }
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        dict set slew_nets [$net getName] $net
    }
    puts "eco_repair_slew: [llength $rows] pins on [dict size $slew_nets] nets over [expr {100 * (1.0 - $slew_margin)}]% of the slew limit ($slew_limit)"
    set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set split_index 0
    set touched [dict create]
    dict for {name net} $slew_nets {
        set driver NULL
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        # A buffer can stand beside cells only: nets into a partition or an SRAM are
        # left to repair_design, since the buffer would be legalised far from those pins.
        set blocks [llength [lmap load $loads {expr {[[[$load getInst] getMaster] isBlock] ? 1 : [continue]}}]]
        if {$driver eq "NULL" || [llength $loads] < 2 || $blocks} {
            puts "eco_repair_slew: net $name over the slew margin left as it is ([llength $loads] loads, $blocks on blocks)"
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
        set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
        set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$wide ? 1 : 2}]
        set driver_coordinate [expr {$wide ? $dx : $dy}]
        # loads ordered by their distance from the driver along the longer side
        set order [lsort -real -index 0 [lmap load $loads {
            list [expr {abs([lindex [$load getAvgXY] $axis] - $driver_coordinate)}] $load
        }]]
        set far [lmap entry [lrange $order [expr {[llength $order] / 2}] end] {lindex $entry 1}]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex [$load getAvgXY] 1}]] / double([llength $far]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex [$load getAvgXY] 2}]] / double([llength $far]))}]
        set buffer [odb::dbInst_create $block $split_master ${prefix}_$split_index]
        if {$buffer eq "NULL"} {
            error "eco_repair_slew: cell ${prefix}_$split_index exists already"
        }
        set output [odb::dbNet_create $block ${prefix}_${split_index}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach load $far {
            $load disconnect
            $load connect $output
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set touched $name $net
        puts [format "eco_repair_slew: net %s split, %d of %d loads behind %s_%d at (%.2f, %.2f) um" $name \
            [llength $far] [llength $loads] $prefix $split_index [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
        incr split_index
    }
    return $touched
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
