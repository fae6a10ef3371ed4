# Hold-buffer and SLVT shares of one level's standard cells

source [file join [file dirname [info script]] common.tcl]

set options [own::arguments {
    database {}
    max_hold_pct {}
    max_slvt_pct 25
    hold_prefix hold
}]
own::input database [dict get $options database]
read_db [dict get $options database]

set block [ord::get_db_block]
set design [$block getName]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Hold buffers are the cells that repair_timing -hold adds. This OpenROAD names each
# one by the prefix and a serial number (hold1, hold2, ...) and uses a buffer or a
# delay cell, so both the name and the master must fit.
set prefix [dict get $options hold_prefix]
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
set slvt_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt]} {
        own::stop "cell [$inst getName] has master $name, whose threshold flavour is not known"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
        if {![regexp {^(BUF|HB)} $name]} {
            own::stop "[$inst getName] has the hold-buffer name but is a $name"
        }
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {$vt eq "SL"} {
        incr slvt_count
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {!$cells} {
    own::stop "no standard cells in [dict get $options database]"
}

set hold_pct [expr {100.0 * $hold_area / $cell_area}]
own::figure ${design}_hold_buffers $hold_count
own::figure ${design}_hold_buffer_area_pct [format %.2f $hold_pct]
own::result [expr {$hold_pct < [dict get $options max_hold_pct]}] hold_buffers \
    [format "%d hold buffers, %.1f of %.1f um2 of standard cells (%.2f%%), limit under %s%%" \
        $hold_count $hold_area $cell_area $hold_pct [dict get $options max_hold_pct]]

set slvt_pct [expr {100.0 * $slvt_count / $cells}]
own::figure ${design}_slvt_cells_pct [format %.2f $slvt_pct]
own::figure ${design}_slvt_area_pct [format %.2f [expr {100.0 * $slvt_area / $cell_area}]]
own::result [expr {$slvt_pct <= [dict get $options max_slvt_pct]}] slvt \
    [format "%d of %d cells SLVT (%.2f%%), limit %s%%" $slvt_count $cells $slvt_pct [dict get $options max_slvt_pct]]

own::finish
