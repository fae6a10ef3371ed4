# Setup at SS per clock on the placed top, with the functional constraints, and its picture

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(LTL_ROOT)/constraints/ltl_top_func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]
puts $report "clock          period_ps  wns_ps    tns_ps  failing_endpoints"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set period [get_property [get_clocks $clock] period]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -scenes slow \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
    }
    puts $report [format "%-14s %9.1f %7.1f %9.1f  %d" $clock $period $worst $total $failing]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/place_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end \
    >> $::env(REPORTS_DIR)/place_paths.txt
puts [read [open $::env(REPORTS_DIR)/place_timing.txt]]

# standard cells by floorplan region, from the partitions' rows
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set row_a [expr {[lindex [[$block findInst u_port0] getLocation] 1] / double($micron)}]
set row_b [expr {[lindex [[$block findInst u_port1] getLocation] 1] / double($micron)}]
set part_height [expr {[[[$block findInst u_port0] getMaster] getHeight] / double($micron)}]
set sram_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($micron))}]
    }
}
set regions {
    {pin band} {row A level} {A-to-B channel} {row B level} {logic band} {SRAM row}
}
foreach region $regions {
    set count($region) 0
    set area($region) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $micron}]
    if {$y > $row_a + $part_height} {
        set region {pin band}
    } elseif {$y > $row_a} {
        set region {row A level}
    } elseif {$y > $row_b + $part_height} {
        set region {A-to-B channel}
    } elseif {$y > $row_b} {
        set region {row B level}
    } elseif {$y > $sram_top} {
        set region {logic band}
    } else {
        set region {SRAM row}
    }
    incr count($region)
    set area($region) [expr {$area($region) + [$master getWidth] * [$master getHeight] / double($micron) / $micron}]
}
set report [open $::env(REPORTS_DIR)/place_regions.txt w]
puts $report "region            cells  area_um2"
foreach region $regions {
    puts $report [format "%-16s %6d %9.1f" $region $count($region) $area($region)]
}
close $report
puts [read [open $::env(REPORTS_DIR)/place_regions.txt]]

# picture
set def $::env(OBJECTS_DIR)/3_place.def
write_def $def
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec $::env(PYTHON_EXE) $::env(LTL_ROOT)/flow/ltl_top/picture.py $def \
    $::env(WORK_HOME)/ltl_top_place.png {*}$lefs 2>@1
