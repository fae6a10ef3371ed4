# Starting utilization, outline and partition channels of one level's floorplan

source [file join [file dirname [info script]] common.tcl]

set options [own::arguments {
    database {}
    target_pct {}
    tolerance_pct 2
    aspect 4
    aspect_tolerance 0.01
    partition_master ltl_port
    partitions 0
    max_channel_um 10
}]
own::input database [dict get $options database]
read_db [dict get $options database]

set block [ord::get_db_block]
set design [$block getName]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc um2 {width height} {
    global micron
    expr {double($width) * $height / $micron / $micron}
}

# areas
# Taps, fill and decap cells are not counted. Macros (the partitions and SRAMs at
# the top) count with the cells, as in the outline derivation.
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
set cell_area 0.0
set macro_area 0.0
set skipped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr skipped
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cell_area == 0.0} {
    own::stop "no standard cells in [dict get $options database]"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
own::figure ${design}_cell_area_um2 [format %.1f $cell_area]
own::figure ${design}_macro_area_um2 [format %.1f $macro_area]
own::figure ${design}_core_area_um2 [format %.1f $core_area]
own::figure ${design}_utilization_pct [format %.2f $utilization]
own::figure ${design}_free_area_cell_density_pct [format %.2f $density]
set target [dict get $options target_pct]
set tolerance [dict get $options tolerance_pct]
own::result [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.2f%% of the core (%.0f um2 of cells, %.0f um2 of macros, %d taps and fill left out), target %s +/- %s" \
        $utilization $cell_area $macro_area $skipped $target $tolerance]

# outline: 4:1 with the long side north
set die [$block getDieArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
set ratio [expr {$width / $height}]
own::figure ${design}_die_width_um [format %.3f $width]
own::figure ${design}_die_height_um [format %.3f $height]
own::figure ${design}_die_aspect [format %.4f $ratio]
set aspect [dict get $options aspect]
own::result [expr {abs($ratio / $aspect - 1.0) <= [dict get $options aspect_tolerance]}] aspect \
    [format "%.3f x %.3f um, %.4f:1, target %s:1 within %.0f%%" $width $height $ratio $aspect \
        [expr {100 * [dict get $options aspect_tolerance]}]]
own::result [expr {$width > $height}] long_side_north [format "north edge %.3f um, east edge %.3f um" $width $height]

# channels between placed partitions
# Each partition's nearest neighbour on each side, among those that face it over
# some length, sets the channel on that side.
set count [dict get $options partitions]
if {$count > 0} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $options partition_master]} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            own::stop "partition [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[dict size $boxes] != $count} {
        own::stop "expected $count [dict get $options partition_master] instances, found [dict size $boxes]"
    }
    set widest 0.0
    set widest_at ""
    set channels 0
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        set nearest [dict create east {} north {}]
        dict for {other other_box} $boxes {
            if {$other eq $name} continue
            lassign $other_box u0 v0 u1 v1
            if {min($y1, $v1) > max($y0, $v0) && $u0 >= $x1} {
                set gap [expr {double($u0 - $x1) / $micron}]
                if {[dict get $nearest east] eq "" || $gap < [lindex [dict get $nearest east] 0]} {
                    dict set nearest east [list $gap $other]
                }
            }
            if {min($x1, $u1) > max($x0, $u0) && $v0 >= $y1} {
                set gap [expr {double($v0 - $y1) / $micron}]
                if {[dict get $nearest north] eq "" || $gap < [lindex [dict get $nearest north] 0]} {
                    dict set nearest north [list $gap $other]
                }
            }
        }
        dict for {side entry} $nearest {
            if {$entry eq ""} continue
            lassign $entry gap other
            incr channels
            if {$gap > $widest} {
                set widest $gap
                set widest_at "$name to $other ($side)"
            }
        }
    }
    if {!$channels} {
        own::stop "no two partitions face each other"
    }
    own::figure ${design}_max_channel_um [format %.3f $widest]
    own::result [expr {$widest <= [dict get $options max_channel_um]}] channels \
        [format "%d channels, widest %.3f um from %s, limit %s um" $channels $widest $widest_at \
            [dict get $options max_channel_um]]
}

own::finish
