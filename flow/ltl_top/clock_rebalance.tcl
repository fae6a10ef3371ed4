# ltl_top clock balance again at global-route parasitics, before detailed routing
#
# The tree step balances at placement parasitics. On the first routed top the
# registers came out 63 ps later than that estimate and the partitions' clock pins
# 11 to 107 ps later, each by its own detour, which is what failed setup and hold
# between the levels. Here the delay buffers of the register leaves, the partition
# taps and the SRAM pins are added or taken out, a buffer at a time, against the
# routed estimate, and only the changed nets are routed again.
#
# The estimate itself is off at some pins: on the fifth route it put the partitions'
# clock pins 3 to 24 ps and the SRAMs' 10 to 33 ps later (relative to the registers
# that each is balanced against) than sign-off's extraction of the routed top, so
# that the partitions' flops came early and failed setup at their crossbar inputs,
# and the SRAMs led their bank registers by up to 114 ps against 80. Each target
# moves by its pin's bias from the table that clock_bias.py measured on a routed
# top (CLOCK_BIAS), and lands on its target once the top is routed and extracted.

set ::ltl_block [ord::get_db_block]
set ::ltl_micron [[ord::get_db_tech] getDbUnitsPerMicron]
set block $::ltl_block
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# A delay buffer gives about 18 ps at SS. A branch within two thirds of that stays as
# it is, so that it never swings round its target.
set step 18.0
set window 12.0
set rounds 6

proc pin_of {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
    if {[llength $pin] != 1} {
        error "clock_rebalance.tcl: no pin $name"
    }
    return $pin
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "clock_rebalance.tcl: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc refresh {} {
    estimate_parasitics -global_routing
    find_timing_paths -path_delay max -group_path_count 1
    return
}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# A delay buffer in front of a clock input, at that input
proc add_pad {iterm name} {
    set input [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set inst [odb::dbInst_create $::ltl_block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $::ltl_block $name]
    $output setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $iterm connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The delay buffer that drives a clock input, taken out; its loads move to its input.
proc remove_pad {iterm patterns} {
    set pad [driver_of $iterm]
    if {$pad eq ""} {
        return 0
    }
    set name [$pad getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        return 0
    }
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $pad} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    return 1
}

# top registers, leaves and their pads
set registers {}
foreach pin [all_registers -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    error "clock_rebalance.tcl: no scan flops at the top"
}

proc leaf_arrivals {} {
    set leaves {}
    foreach inst [$::ltl_block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [get_nets -quiet [[[$inst findITerm Y] getNet] getName]]
        set sinks {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend sinks $pin
            }
        }
        if {[llength $sinks]} {
            lappend leaves [list $inst [tcl::mathfunc::max {*}[lmap pin $sinks {arrival $pin}]]]
        }
    }
    return $leaves
}

# partitions: their latest flop from the slow view, as in the tree step
set view [open $::env(PORT_VIEWS)/ltl_port_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\) \{(.*?)\n    \}} $text -> clock_pin]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin -> inside]} {
    error "clock_rebalance.tcl: no clock-tree path of core_clk in $::env(PORT_VIEWS)/ltl_port_slow.lib"
}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] {
        ltl_port { lappend partitions [$inst getName] }
        fakeram_256x128 { lappend srams [$inst getName] }
    }
}

# estimate's bias at each partition and SRAM clock pin
set bias [dict create]
set table [open $::env(CLOCK_BIAS)]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match #* $line] || [string match pin\t* $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
        error "clock_rebalance.tcl: unparsed line in $::env(CLOCK_BIAS): $line"
    }
    dict set bias [lindex $fields 0] [lindex $fields 4]
}
close $table
foreach name [concat $partitions $srams] {
    if {![dict exists $bias $name]} {
        error "clock_rebalance.tcl: no bias for $name in $::env(CLOCK_BIAS)"
    }
}

# SRAM lead from the skew schedule
set lead ""
set schedule [open $::env(SKEW_SCHEDULE)]
foreach line [split [read $schedule] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "sram_lead"} {
        set lead [lindex $fields 3]
    }
}
close $schedule
if {![string is double -strict $lead]} {
    error "clock_rebalance.tcl: no sram_lead offset in $::env(SKEW_SCHEDULE)"
}

proc report_balance {label registers partitions srams inside lead bias} {
    set register_mean [mean [lmap pin $registers {arrival $pin}]]
    set register_arrivals [lmap pin $registers {arrival $pin}]
    puts [format "clock_rebalance.tcl: %s: registers mean %.1f ps, %.1f to %.1f ps" $label $register_mean \
        [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
    foreach name $partitions {
        set pin [arrival [pin_of $name/core_clk]]
        puts [format "clock_rebalance.tcl: %s: %s clock pin %.1f ps, flops %+.1f ps from the registers, %+.1f ps from the target" \
            $label $name $pin [expr {$pin + $inside - $register_mean}] \
            [expr {$pin + $inside - $register_mean - [dict get $bias $name]}]]
    }
    foreach name $srams {
        regexp {^([^./]+)[./]} $name -> bank
        set target [expr {[mean [lmap ref [get_pins -quiet "${bank}.*_q*/CLK"] {arrival $ref}]] + $lead \
            + [dict get $bias $name]}]
        puts [format "clock_rebalance.tcl: %s: %s clock %+.1f ps from its target" \
            $label $name [expr {[arrival [pin_of $name/clk]] - $target}]]
    }
}

refresh
report_balance "before" $registers $partitions $srams $inside $lead $bias

for {set round 0} {$round < $rounds} {incr round} {
    set register_mean [mean [lmap pin $registers {arrival $pin}]]
    set changes {}

    # Every change of the round is judged from the arrivals at its start.
    set leaf_moves {}
    foreach leaf [leaf_arrivals] {
        lassign $leaf inst latest
        lappend leaf_moves [list [$inst findITerm A] [expr {$register_mean - $latest}] {} {}]
    }
    set partition_moves {}
    foreach name $partitions {
        set tap [$block findInst clk_tap_$name]
        if {$tap eq "NULL"} {
            error "clock_rebalance.tcl: no tap buffer clk_tap_$name"
        }
        set offset [expr {$register_mean + [dict get $bias $name] - [arrival [pin_of $name/core_clk]] - $inside}]
        lappend partition_moves [list [$tap findITerm A] $offset [list clk_pad_${name}_* clk_pad_r*_${name}_*] $name]
    }
    set sram_moves {}
    foreach name $srams {
        regexp {^([^./]+)[./]} $name -> bank
        set target [expr {[mean [lmap ref [get_pins -quiet "${bank}.*_q*/CLK"] {arrival $ref}]] + $lead \
            + [dict get $bias $name]}]
        lappend sram_moves [list [[$block findInst $name] findITerm clk] \
            [expr {$target - [arrival [pin_of $name/clk]]}] [list clk_sram_${bank}_* clk_pad_r*_${bank}_*] $bank]
    }

    global_route -start_incremental
    set count 0
    foreach move [concat $leaf_moves $partition_moves $sram_moves] {
        lassign $move iterm offset patterns name
        if {$name eq ""} {
            set patterns [list clk_leaf_*]
            set kind leaf
            set prefix clk_leaf_r${round}
        } else {
            set kind branch
            set prefix clk_pad_r${round}_${name}
        }
        set buffers [expr {max(1, int(abs($offset) / $step + 0.3))}]
        if {$offset > $window} {
            for {set index 0} {$index < $buffers} {incr index} {
                add_pad $iterm ${prefix}_$count
                incr count
                dict incr changes ${kind}_added
            }
        } elseif {$offset < -$window} {
            for {set index 0} {$index < $buffers} {incr index} {
                if {![remove_pad $iterm $patterns]} {
                    dict incr changes ${kind}_late
                    break
                }
                dict incr changes ${kind}_removed
            }
        }
    }
    puts "clock_rebalance.tcl: round $round at a registers' mean of [format %.1f $register_mean] ps: $changes"
    detailed_placement
    global_route -end_incremental
    refresh
    if {![dict exists $changes leaf_added] && ![dict exists $changes leaf_removed]
        && ![dict exists $changes branch_added] && ![dict exists $changes branch_removed]} {
        break
    }
}

report_balance "after" $registers $partitions $srams $inside $lead $bias
