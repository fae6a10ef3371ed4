# Port buffers of the north pins, moved under their pins in the pin band

# Left free, the global placer put about half of row B's port buffers in the A-to-B
# channel, whose tracks the row B jogs and row A's window wires need. The cell on each
# north pin's net (its buffer, or the tie of a constant output) goes under its pin, in one of four band rows taken in turn, so that
# neighbours at the 0.144 um pin pitch stand 0.576 um apart in a row. Detailed
# placement then moves them off the tap cells.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round(0.054 * $micron)}]
set core [$block getCoreArea]
set die_top [[$block getDieArea] yMax]

set row_a_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ltl_port"} {
        set row_a_top [expr {max($row_a_top, [[$inst getBBox] yMax])}]
    }
}
# the band's rows over u_port0, lowest first; rows beside the partitions start lower
set port0 [[$block findInst u_port0] getBBox]
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_a_top && [$box xMin] < [$port0 xMax] && [$box xMax] > [$port0 xMin]} {
        lappend band_rows [$box yMin]
    }
}
set band_rows [lsort -integer -unique $band_rows]
if {[llength $band_rows] < 4} {
    error "port_buffers.tcl: the pin band has [llength $band_rows] rows, fewer than four"
}

set buffers {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMax] < $die_top} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
        }
    }
}

set index 0
foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry x inst
    set width [[$inst getMaster] getWidth]
    set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
    $inst setLocation $left [lindex $band_rows [expr {$index % 4}]]
    $inst setPlacementStatus PLACED
    incr index
}
puts "port_buffers.tcl: $index north port buffers moved under their pins"
