# Timing, clock tree and cell figures of one stage's database of ltl_port

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set routed [expr {$stage in {5_2_route 5_route 6_final}}]
set tree [expr {$stage ni {3_place}}]

# Routed databases are extracted, with the SPEF read for each corner, before the SDC
# is read, so that the port budgets take the mean arrival from real wires.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/${stage}_report.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(LTL_ROOT)/constraints/ltl_port_func.sdc
if {$stage eq "5_1_grt"} {
    estimate_parasitics -global_routing
} elseif {!$routed} {
    estimate_parasitics -placement
}

set clocks {core_clk tx_clk rx_clk}
set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $report "ltl_port $stage, functional constraints, [expr {$routed ? {extracted} : {estimated}}] parasitics"

# worst slack, total negative slack and failing endpoints of one group at one corner
proc slacks {group delay corner} {
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    if {!$failing} {
        set path [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner]
        set worst [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
    }
    return [list $worst $total $failing]
}
proc ps {value} {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

# setup at SS, hold at FF and SS
puts $report "\ngroup        setup_ss: wns      tns  fail   hold_ff: wns      tns  fail   hold_ss: wns      tns  fail"
foreach group [concat $clocks [list {path delay}]] {
    set line [format "%-12s" [string map {{ } _} $group]]
    foreach {delay corner} {max slow min fast min slow} {
        lassign [slacks $group $delay $corner] worst total failing
        append line [format "  %15s %8s %5d" [ps $worst] [ps $total] $failing]
    }
    puts $report $line
}

# Worst setup path families for the RTL: register names without their bit index, the
# worst slack of each family and how many endpoints it has among the worst 2,000
proc family {pin} {
    regsub {/[A-Z]+$} [get_full_name $pin] {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$_.*$} $name {} name
    return $name
}
foreach clock $clocks {
    set families {}
    foreach path [find_timing_paths -path_group $clock -path_delay max -scenes slow \
                      -group_path_count 2000 -endpoint_path_count 1] {
        set key "[family [get_property $path startpoint]] -> [family [get_property $path endpoint]]"
        set slack [get_property $path slack]
        if {![dict exists $families $key]} {
            dict set families $key [list $slack 0]
        }
        lassign [dict get $families $key] worst count
        dict set families $key [list [expr {min($worst, $slack)}] [incr count]]
    }
    puts $report "\n$clock: worst setup path families at SS (slack ps, endpoints)"
    set ranked [lsort -real -index 1 [lmap {key value} $families {list $key [lindex $value 0] [lindex $value 1]}]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry key slack count
        puts $report [format "%7.1f %5d  %s" $slack $count $key]
    }
}

set paths $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $paths
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -format end >> $paths

# Cells: hold buffers are the ones that repair_timing -hold names hold1, hold2 and on.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set area 0.0
set counts {hold 0 clock 0 slvt 0}
set areas {hold 0.0 clock 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
    set area [expr {$area + $size}]
    set kind ""
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set kind hold
    } elseif {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
        set kind clock
    }
    if {$kind ne ""} {
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $size}]
    }
    if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $report "\ncells                 $cells"
puts $report [format "cell_area_um2         %.1f" $area]
puts $report [format "utilization           %.3f" [expr {$area / $core_area}]]
puts $report [format "hold_buffers          %d (%.1f um2, %.2f%% of cell area)" [dict get $counts hold] \
    [dict get $areas hold] [expr {100.0 * [dict get $areas hold] / $area}]]
puts $report [format "clock_cells           %d (%.1f um2)" [dict get $counts clock] [dict get $areas clock]]
puts $report [format "slvt_cells            %d (%.2f%% of cells)" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / $cells}]]

# Clock arrival at every register at SS without derates, which end the timing above
if {$tree} {
    unset_timing_derate
    puts $report "\nclock      registers  earliest_ps  latest_ps  skew_ps  worst_slew_ps"
    foreach clock $clocks {
        set arrivals {}
        set slew 0.0
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            lappend arrivals [get_property $pin arrival_max_rise]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts $report [format "%-10s %9d %12.1f %10.1f %8.1f %14.1f" $clock [llength $arrivals] \
            $earliest $latest [expr {$latest - $earliest}] $slew]
    }
}
close $report
puts [read [open $::env(REPORTS_DIR)/${stage}_summary.txt]]
