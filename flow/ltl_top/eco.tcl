# ltl_top ECO on the routed database: clock branches balanced at extracted
# parasitics, slew, setup and hold repair, and guides for the touched nets. Writes
# 5_1_grt.odb for the flow's detailed route, final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LTL_ROOT)/constraints/ltl_top_func.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set ::eco_block [ord::get_db_block]
set block $::eco_block
set db [ord::get_db]
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# net names
# The tree's buffers and their output nets were created under one name, and a SPEF
# name map can't tell them apart: every such net lost its parasitics in extraction,
# and netlist readers refused the file.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco.tcl: $renamed nets renamed"

# cells as routed, so that new and resized ones can be told apart later
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# extracted parasitics
# The technology LEF gives the cuts no resistance, so they take the platform's values
# (V9 as V8). Without them the clock pins read up to 190 ps later than signed off.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
extract eco_input

proc summary {label} {
    puts "eco.tcl: $label"
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
summary "routed, before the ECO"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "eco.tcl: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list $x $y
}

# A clock buffer in front of some loads, at (x, y) in DBU
proc insert_before {loads master name x y} {
    set input [[lindex $loads 0] getNet]
    foreach load $loads {
        $load disconnect
    }
    set inst [odb::dbInst_create $::eco_block $master $name]
    set output [odb::dbNet_create $::eco_block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach load $loads {
        $load connect $output
    }
    return $inst
}

# A pad buffer out of the tree: its load goes back to its input net.
proc remove_pad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach load $loads {
        $load disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    foreach load $loads {
        $load connect $input
    }
}

# the pad buffer driving a pin, if it drives nothing else
proc pad_before {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![regexp {^clk_(leaf|pad|sram)_} [$inst getName]] || [llength [[$driver getNet] getITerms]] != 2} {
        return ""
    }
    return $inst
}

set registers {}
foreach pin [all_registers -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
    }
}
set register_mean [mean [lmap pin $registers {arrival $pin}]]

# register tree leaves
# The tree's leaves were balanced at placement estimates and came out 80 ps apart
# after routing. Each leaf buffer whose registers are off the mean by more than 15 ps
# gains delay buffers at its input, or loses those it has. One BUFx4 driving the next
# took 22 to 23 ps at SS in the routed tree.
set pad_delay 22.5
set added {}
set removed 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [get_nets -quiet [[[$inst findITerm Y] getNet] getName]]
    set sinks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks $pin
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set offset [expr {[mean [lmap pin $sinks {arrival $pin}]] - $register_mean}]
    set input [$inst findITerm A]
    if {$offset < -15.0} {
        lassign [location $input] x y
        set count [expr {round(-$offset / $pad_delay)}]
        for {set index 0} {$index < $count} {incr index} {
            lappend added [insert_before [list $input] $pad_master [$inst getName]_eco$index $x $y]
        }
    } elseif {$offset > 15.0} {
        set count [expr {round($offset / $pad_delay)}]
        for {set index 0} {$index < $count} {incr index} {
            set pad [pad_before $input]
            if {$pad eq ""} {
                break
            }
            remove_pad $pad
            incr removed
        }
    }
}
set register_mean [mean [lmap pin $registers {arrival $pin}]]
puts [format "eco.tcl: register tree leaves got %d and lost %d delay buffers, registers at %.1f ps mean" \
    [llength $added] $removed $register_mean]

# partition branches
# The tree was balanced at placement estimates, and the routed trunk came out 100 to
# 200 ps faster than they said. Each partition gets delay buffers at its tap until its
# flops meet the registers again. The partition's latest flop is read from its view,
# as in the tree step.
set view [open $::env(PORT_VIEWS)/ltl_port_slow.lib]
set text [read $view]
close $view
if {![regexp {pin\("core_clk"\) \{(.*?)\n    \}} $text -> clock_pin]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $clock_pin -> inside]} {
    error "eco.tcl: no clock-tree path of core_clk in $::env(PORT_VIEWS)/ltl_port_slow.lib"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
        set name [$inst getName]
        set tap [$block findInst clk_tap_$name]
        if {$tap eq "NULL"} {
            error "eco.tcl: no clock tap for $name"
        }
        set pin [get_pins $name/core_clk]
        set before [arrival $pin]
        set count [expr {round(($register_mean - $inside - $before) / $pad_delay)}]
        lassign [location [$tap findITerm A]] x y
        for {set index 0} {$index < $count} {incr index} {
            lappend added [insert_before [list [$tap findITerm A]] $pad_master clk_pad_${name}_eco$index $x $y]
        }
        for {set index 0} {$index < -$count} {incr index} {
            set pad [pad_before [$tap findITerm A]]
            if {$pad eq ""} {
                break
            }
            remove_pad $pad
        }
        puts [format "eco.tcl: %s clock pin at %.1f ps, registers %.1f ps, %+d delay buffers" \
            $name $before $register_mean $count]
    }
}

# SRAM branches, to the scheduled lead over their bank registers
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
    error "eco.tcl: no sram_lead offset in $::env(SKEW_SCHEDULE)"
}
set srams [get_pins -quiet *u_macro/clk]
if {[llength $srams] != 16} {
    error "eco.tcl: [llength $srams] SRAM clock pins, not 16"
}
foreach pin $srams {
    set name [get_full_name $pin]
    regexp {^([^./]+)[./]} $name -> bank
    set references [get_pins -quiet "${bank}.*_q*/CLK"]
    set target [expr {[mean [lmap ref $references {arrival $ref}]] + $lead}]
    set before [arrival $pin]
    set count [expr {round(($target - $before) / $pad_delay)}]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [location $iterm] x y
    for {set index 0} {$index < $count} {incr index} {
        lappend added [insert_before [list $iterm] $pad_master clk_sram_${bank}_eco$index $x $y]
    }
    for {set index 0} {$index < -$count} {incr index} {
        set pad [pad_before $iterm]
        if {$pad eq ""} {
            break
        }
        remove_pad $pad
    }
    puts [format "eco.tcl: %s clock at %.1f ps, target %.1f ps, %+d delay buffers" \
        $name $before $target $count]
}

# slow register clock pins
# Leaf wires that the router took round the north pin band reached their registers
# with up to 420 ps of slew. Such registers get a leaf buffer of their own beside them.
set slow_clock_pins {}
foreach pin $registers {
    set slew [get_property $pin slew_max]
    if {$slew > 70.0} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend slow_clock_pins [$net getName] [sta::sta_to_db_pin $pin]
    }
}
set split 0
dict for {net_name iterms} $slow_clock_pins {
    set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    lappend added [insert_before $iterms $leaf_master clk_split_$split $x $y]
    puts "eco.tcl: [llength $iterms] slow clock pins of $net_name on clk_split_$split"
    incr split
}

# repair
# The flow's router had M8 at a full adjustment, and 307 nets still ended up on it,
# above the top's M7 limit. The ECO routes within M2 to M7 and moves those nets down.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
remove_fillers
global_route -start_incremental -allow_congestion

repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells are legalized. The rest stay where they were routed.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing again from the guides
# The detailed router took the old wires as obstacles and routed every net again
# beside them: the touched nets alone started at over 600,000 violations. So every
# signal wire goes, the incremental guides stay, and the flow's own detailed route
# and finishing steps take the database from here.
set decoder [odb::dbWireDecoder]
set lowered 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
            set iterm [lindex [$net getITerms] 0]
            $iterm disconnect
            $iterm connect $net
            incr lowered
            break
        }
    }
}
puts "eco.tcl: $lowered nets on M8 to route within M7"
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
