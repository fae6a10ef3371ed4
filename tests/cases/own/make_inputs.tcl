# Bad inputs for the own checks' self-test, made from the flow's databases

source [file join [file dirname [info script]] ../../../scripts/own/common.tcl]

set options [own::arguments {
    kind {}
    database {}
    out {}
}]
own::need_file [dict get $options database] database
read_db [dict get $options database]
set block [ord::get_db_block]
set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set platform $::env(FLOW_HOME)/platforms/asap7
set kind [dict get $options kind]

proc timing_setup {} {
    global platform
    own::read_libraries slow
    read_sdc [file join [file dirname [info script]] ../../../constraints/ltl_port_func.sdc]
    source $platform/setRC.tcl

    # The database has no LEF for the SLVT flavour.
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

switch -- $kind {
    cts {
        # quick clock tree and hold repair on the placed partition
        timing_setup
        clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
            -sink_clustering_enable
        set_propagated_clock [all_clocks]
        detailed_placement
        estimate_parasitics -placement
        repair_timing -hold -hold_margin 10
        detailed_placement
    }
    outline {
        # the partition on a 3:1 die
        set die [$block getDieArea]
        set height [expr {round([$die dx] / 3.0)}]
        set outline [odb::Rect]
        $outline init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
        $block setDieArea $outline
    }
    channel {
        # u_port1 moved 6 um south
        set inst [$block findInst u_port1]
        if {$inst eq "NULL"} {
            own::stop "no u_port1 in [dict get $options database]"
        }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 6 * $micron}]
        $inst setPlacementStatus FIRM
    }
    slvt {
        # every cell swapped to its SLVT twin
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
                set twin [$db findMaster ${stem}SL]
                if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                    incr swapped
                }
            }
        }
        own::note "$swapped cells swapped to SLVT"
    }
    hold {
        # hold repair at 40 ps of margin
        timing_setup
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        repair_timing -hold -hold_margin 40 -allow_setup_violations -max_buffer_percent 40
    }
    late_clock {
        # one register behind eight more clock buffers
        set flop ""
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_pack.* [$inst getName]]} {
                set flop $inst
                break
            }
        }
        if {$flop eq ""} {
            own::stop "no u_pack scan flop in [dict get $options database]"
        }
        set pin [$flop findITerm CLK]
        set net [$pin getNet]
        $pin disconnect
        lassign [$flop getLocation] x y
        set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
        for {set index 1} {$index <= 8} {incr index} {
            set buffer [odb::dbInst_create $block $buffer_master late_clock_buffer_$index]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block late_clock_net_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        $pin connect $net
        own::note "[$flop getName] clocked through 8 more buffers"
    }
    default {
        own::stop "unknown kind '$kind'"
    }
}

file mkdir [file dirname [dict get $options out]]
write_db [dict get $options out]
own::result 1 $kind "written to [dict get $options out]"
own::finish
