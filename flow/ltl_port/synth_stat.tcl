# Cell count, area and flops of the synthesized partition, and the outline derived from them

read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master micron} {
    expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

set cells 0
set area 0.0
set flops 0
set clock_gates 0
set scan_growth 0.0
set vt_count {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    incr cells
    set area [expr {$area + [master_area $master $micron]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr vt_count $vt
    }
    if {[string match ICG* $name]} {
        incr clock_gates
    }
    if {[regexp {^DFF(H|L)QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
        incr flops
        set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [master_area $twin $micron] - [master_area $master $micron]}]
    }
}

# Outline: cells with every flop as its scan twin fill 56% of the core. The die is
# 4:1 with a 1.08 um inset all round, and its height is rounded up to whole rows.
set utilization 0.56
set inset 1.08
set row 0.27
set core_target [expr {($area + $scan_growth) / $utilization}]
set height [expr {(10.0 * $inset + sqrt(100.0 * $inset * $inset - 16.0 * (4.0 * $inset * $inset - $core_target))) / 8.0}]
set rows [expr {int(ceil(($height - 2.0 * $inset) / $row - 1e-9))}]
set die_height [expr {$rows * $row + 2.0 * $inset}]
set die_width [expr {4.0 * $die_height}]
set core_area [expr {($die_width - 2.0 * $inset) * ($die_height - 2.0 * $inset)}]

set report [open $::env(RESULTS_DIR)/synth_stat.txt w]
puts $report "ltl_port synthesis, [file tail $::env(RESULTS_DIR)]/1_synth.odb"
puts $report [format "cells                 %d" $cells]
puts $report [format "area_um2              %.1f" $area]
puts $report [format "flops                 %d" $flops]
puts $report [format "clock_gates           %d" $clock_gates]
puts $report [format "cells_rvt_lvt_slvt    %d %d %d" [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL]]
puts $report [format "slvt_share            %.3f" [expr {double([dict get $vt_count SL]) / $cells}]]
puts $report [format "scan_area_um2         %.1f" [expr {$area + $scan_growth}]]
puts $report [format "core_target_um2       %.1f" $core_target]
puts $report [format "die_um                %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um               %.3f %.3f %.3f %.3f" $inset $inset \
    [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
puts $report [format "start_utilization     %.3f" [expr {($area + $scan_growth) / $core_area}]]
close $report
puts [read [open $::env(RESULTS_DIR)/synth_stat.txt]]
