# ltl_top outline from the partition and SRAM masters and the synthesized cells

source [file join [file dirname [info script]] plan.tcl]

# areas in the netlist
set partitions 0
set srams 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $ltl::partition_master} {
        incr partitions
    } elseif {$name eq $ltl::sram_master} {
        incr srams
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ltl::um [$master getWidth]] * [ltl::um [$master getHeight]]}]
    }
}
if {$partitions != 8 || $srams != 16} {
    error "outline.tcl: expected 8 partitions and 16 SRAMs, found $partitions and $srams"
}
lassign [ltl::size [ltl::master $ltl::partition_master]] part_width part_height
lassign [ltl::size [ltl::master $ltl::sram_master]] sram_width sram_height
set macro_area [expr {8 * $part_width * $part_height + 16 * $sram_width * $sram_height}]
set core_needed [expr {($macro_area + $cell_area) / $ltl::utilization}]

# Die height H with a 4:1 die and the core inset by the margin on every side:
# (4H - 2m)(H - 2m) = core area.
set m $ltl::core_margin
set height [expr {(10 * $m + sqrt(100 * $m * $m - 16 * (4 * $m * $m - $core_needed))) / 8}]

# Grow the outline until the stack fits with at least the minimum logic band.
while 1 {
    set height [expr {2 * $m + [ltl::snap_up [expr {$height - 2 * $m}] $ltl::row_height]}]
    set width [ltl::snap_up [expr {$ltl::aspect * $height}] $ltl::x_grid]
    set die [list 0 0 $width $height]
    set core [list $m $m [expr {$width - $m}] [expr {$height - $m}]]
    set plan [ltl::plan $die $core]
    set short [expr {$ltl::logic_band_min - [dict get $plan logic_band]}]
    if {$short <= 1e-6} {
        break
    }
    set height [expr {$height + $short}]
}

set ::env(DIE_AREA) $die
set ::env(CORE_AREA) $core

set core_area [expr {($width - 2 * $m) * ($height - 2 * $m)}]
puts "outline.tcl: partition [format %.3f $part_width] x [format %.3f $part_height] um, SRAM $sram_width x $sram_height um"
puts "outline.tcl: macros [format %.0f $macro_area] um2, cells [format %.0f $cell_area] um2"
puts "outline.tcl: die [format %.3f $width] x [format %.3f $height] um, utilization [format %.1f [expr {100 * ($macro_area + $cell_area) / $core_area}]]%"
foreach key {delta west band channel logic_band row_a row_b band_jogs band_tracks channel_jogs channel_tracks} {
    puts "outline.tcl: $key [dict get $plan $key]"
}
