# Supply feed points on the M9 straps: a bump array over the die, and one point for
# each rail over the middle of every SRAM pair, where the load is densest

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set bump_pitch 43.2

# centre x of every M9 strap of a net
proc m9_straps {block net_name micron} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        }
    }
    return [lsort -real -unique $xs]
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# SRAM pairs: the two banks of a port, by the port number in the instance name
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    regexp {^u_win([0-7])_} [$inst getName] -> n
    set box [$inst getBBox]
    lappend pair_x($n) [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]
    set pair_y($n) [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

set die [$block getDieArea]
set width [expr {[$die xMax] / double($micron)}]
set height [expr {[$die yMax] / double($micron)}]
set out [open $::env(WORK_HOME)/feed_points.txt w]
puts $out "# net layer x_um y_um, written by flow/ltl_top/feed_points.tcl"
foreach net {VDD VSS} {
    set straps [m9_straps $block $net $micron]
    if {![llength $straps]} {
        error "feed_points.tcl: $net has no M9 straps"
    }
    set points {}
    for {set y [expr {$bump_pitch / 2}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$bump_pitch / 2}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
            lappend points [list [nearest $straps $x] $y]
        }
    }
    foreach n [lsort [array names pair_x]] {
        set centre [expr {([tcl::mathfunc::min {*}$pair_x($n)] + [tcl::mathfunc::max {*}$pair_x($n)]) / 2}]
        lappend points [list [nearest $straps $centre] $pair_y($n)]
    }
    foreach point [lsort -unique $points] {
        puts $out [format "%s M9 %.3f %.3f" $net {*}$point]
    }
    puts "feed_points.tcl: $net [llength [lsort -unique $points]] feed points on [llength $straps] M9 straps"
}
close $out
