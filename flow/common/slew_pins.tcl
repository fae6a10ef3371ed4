# Pins within a margin of the slew limit, for the ECO scripts of both levels

# The report lists violators only, so the limit is lowered by the margin while it is
# read: first the worst pin, for the library's limit, then every pin over the lowered
# one. Returns the limit and the rows {pin limit slew}.
proc slew_report {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -digits 4 {*}$args
    set rows {}
    foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^\s*(\S+/\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit slew]} {
            lappend rows [list $name $limit $slew]
        }
    }
    return $rows
}

proc slew_pins {margin} {
    set worst [slew_report]
    if {[llength $worst] != 1} {
        error "slew_pins.tcl: the slew report gave [llength $worst] worst pins"
    }
    set limit [lindex $worst 0 1]
    set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
    set rows [slew_report -violators]
    set_max_transition $limit [current_design]
    return [list $limit $rows]
}
