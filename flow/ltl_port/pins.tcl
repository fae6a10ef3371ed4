# ltl_port pins on the two long edges, placed on M5 tracks in a fixed order

# Order from west to east. A name stands for a scalar port or every bit of a bus,
# lowest bit first. The north edge follows the PCS row and the crossbar stubs, and
# each PCS clock and reset sits at the outer end of its own PCS group.
set north_order {
    xbi_valid xbi_vc xbi_last xbi_slot xbi_ready
    tx_rst_n tx_clk ptx_valid ptx_sof ptx_data
    prx_valid prx_sof prx_data rx_clk rx_rst_n
    xbe_valid xbe_vc xbe_last xbe_slot xbe_abort xbe_credit
}

# The south edge faces the top's bank registers and fork. core_clk and core_rst_n
# sit in the middle, between the two window groups.
set south_order {
    mc_valid mc_vc mc_last mc_slot mc_ready
    win0_ce win0_we win0_addr win0_wdata win0_rdata
    core_clk core_rst_n
    win1_ce win1_we win1_addr win1_wdata win1_rdata
    cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata
    link_up scan_en scan_in scan_out
}

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $micron}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $micron}]

# port names of one edge, expanded bit by bit
proc edge_ports {block order} {
    set names {}
    foreach base $order {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $name]
            } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            error "pins.tcl: no port named $base"
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

set north [edge_ports $block $north_order]
set south [edge_ports $block $south_order]

# every port on exactly one edge
set placed [concat $north $south]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "pins.tcl: a port is listed twice"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        error "pins.tcl: port [$bterm getName] has no edge"
    }
}

# M5 tracks. The north pins are packed three tracks apart and centred, so that the top
# can set each partition row under its own pin group and keep the north nets straight.
# The south pins are shared out evenly over the edge, 2 um clear of each corner.
set track_offset 0.012
set track_pitch 0.048
set corner_clearance 2.0
set first_track [expr {int(ceil(($corner_clearance - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_width - $corner_clearance - $track_offset) / $track_pitch))}]
set track_count [expr {$last_track - $first_track + 1}]

foreach {edge names y} [list north $north $die_height south $south 0.0] {
    if {$edge eq "north"} {
        set step 3
    } else {
        set step [expr {$track_count / [llength $names]}]
    }
    if {$step < 2 || $step * [llength $names] > $track_count} {
        error "pins.tcl: [llength $names] pins do not fit the $edge edge"
    }
    set track [expr {$first_track + ($track_count - $step * [llength $names] + $step) / 2}]
    foreach name $names {
        set x [expr {$track_offset + $track * $track_pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
            -force_to_die_boundary
        incr track $step
    }
    puts "pins.tcl: [llength $names] pins on the $edge edge, every $step M5 tracks"
}
