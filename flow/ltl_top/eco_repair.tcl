# ltl_top ECO on the routed database: slew, capacitance, setup and hold repaired at
# sign-off's own extraction, both corners together. Writes the repaired database
# with guides for the changed nets; eco_route.tcl routes them in a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LTL_ROOT)/flow/ltl_top/eco_common.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(LTL_ROOT)/constraints/ltl_top_flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set routed [eco_routed_cells $block]
set touched [dict create]

# SRAM clock lead
# The tree balances each SRAM against its bank register at placement and again at
# global-route parasitics, and extracted, the third route's SRAMs led by up to 27 ps
# more than the skew schedule. Here each SRAM gets delay buffers added at its clock
# pin, or its own ones taken out, by the lead that sign-off's extraction shows, as
# the skew-schedule check measures it: nominal arrivals at SS.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
unset_timing_derate
set lead ""
set schedule [open $::env(LTL_ROOT)/flow/common/skew_schedule.tsv]
foreach line [split [read $schedule] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "sram_lead"} {
        set lead [lindex $fields 3]
    }
}
close $schedule
if {![string is double -strict $lead]} {
    error "eco_repair.tcl: no sram_lead offset in the skew schedule"
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "eco_repair.tcl: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# the SRAMs' own delay buffers: from the tree step, and from the balance at global routing
proc is_pad {inst} {
    expr {$inst ne "NULL" && ([string match clk_sram_* [$inst getName]] || [string match clk_pad_* [$inst getName]])}
}

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# The delay that one more buffer adds is that of a buffer driving another one. The
# last buffer of a chain, which drives the SRAM's pin, took 58 ps on the third route
# and the others 25 ps.
set srams [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}
}]
set delays {}
foreach sram $srams {
    set last [driver_of [$sram findITerm clk]]
    if {![is_pad $last]} {
        continue
    }
    set pad [driver_of [$last findITerm A]]
    if {[is_pad $pad]} {
        set pad_name [$pad getName]
        lappend delays [expr {[arrival [get_pins $pad_name/Y]] - [arrival [get_pins $pad_name/A]]}]
    }
}
if {![llength $delays]} {
    error "eco_repair.tcl: no SRAM delay buffer to measure"
}
set step [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

foreach sram $srams {
    set name [$sram getName]
    if {![regexp {^([^./]+)[./]} $name -> bank]} {
        error "eco_repair.tcl: SRAM $name has no bank instance"
    }
    set references [get_pins -quiet "${bank}.*_q*/CLK"]
    if {![llength $references]} {
        error "eco_repair.tcl: no bank register clock pins under $bank"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap ref $references {arrival $ref}]] / double([llength $references])}]
    set pin [$sram findITerm clk]
    set offset [expr {[arrival [get_pins $name/clk]] - $mean}]
    set count [expr {round(($lead - $offset) / $step)}]
    for {set index 0} {$index < $count} {incr index} {
        set input [$pin getNet]
        lassign [$pin getAvgXY] ok x y
        set pad [odb::dbInst_create $block $delay_master clk_sram_eco_${bank}_$index]
        set output [odb::dbNet_create $block clk_sram_eco_${bank}_${index}_net]
        $output setSigType CLOCK
        $pin disconnect
        [$pad findITerm A] connect $input
        [$pad findITerm Y] connect $output
        $pin connect $output
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        dict set touched [$input getName] $input
    }
    set removed 0
    while {$removed < -$count} {
        set pad [driver_of $pin]
        if {![is_pad $pad]} {
            break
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
        dict set touched [$input getName] $input
        incr removed
    }
    puts [format "eco_repair.tcl: %s leads its bank register by %.1f ps, %d delay buffers of %.1f ps added, %d taken out" \
        $name [expr {-$offset}] [expr {max($count, 0)}] $step $removed]
}

# the constraints again, derates included
read_sdc $::env(LTL_ROOT)/constraints/ltl_top_flow.sdc
set_propagated_clock [all_clocks]

eco_parasitics
report_wns
report_tns
report_worst_slack -min

# repair: slew and capacitance, then setup and hold
dict for {name net} [eco_repair_slew $block slew_split] {
    dict set touched $name $net
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -skip_buffer_removal -verbose
report_wns
report_tns
report_worst_slack -min

eco_legalise $block $routed

# Every net of a new, resized or moved cell is routed again.
set changed [eco_changed_nets $block $routed]
dict for {name net} $touched {
    dict set changed $name $net
}

# Nets that the detailed router left with violations are routed again from scratch.
# The fifth route ended with 22 M6 shorts, each a top wire that came down from M7
# over a partition, just inside its obstruction, to reach its east margin.
set report [open $::env(ECO_ROUTE_DRC)]
set violated 0
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        if {$name in {VDD VSS}} {
            continue
        }
        set net NULL
        foreach candidate [list $name [string map {\\ ""} $name] ${name}_net [string map {\\ ""} $name]_net] {
            set net [$block findNet $candidate]
            if {$net ne "NULL"} {
                break
            }
        }
        if {$net eq "NULL"} {
            error "eco_repair.tcl: no net $name of the detailed router's report"
        }
        if {![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] $net
            incr violated
            # Connected again, the net is routed again by the incremental global
            # route too, since its old guides led it to the same place.
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}
close $report
puts "eco_repair.tcl: $violated more nets from the detailed router's violations"
puts "eco_repair.tcl: [dict size $changed] nets to route again"
eco_reroute $changed
write_db $::env(ECO_OUTPUT)
