# Scheduled clock offsets at SS against the skew schedule

source [file join [file dirname [info script]] common.tcl]

set options [own::arguments {
    schedule {}
    sdc {}
    tolerance_ps 15
    database -
    spef -
    top_netlist -
    port_netlist -
    top_spef -
    port_spef -
}]
set groups [own::read_schedule [dict get $options schedule]]
if {![dict size $groups]} {
    own::stop "[dict get $options schedule] lists no offset"
}
proc given {key} {
    global options
    expr {[dict get $options $key] ni {- ""}}
}
proc value {key} {
    global options
    expr {[given $key] ? [dict get $options $key] : ""}
}
if {[given database]} {
    own::load_database [value database] [value sdc] [value spef] slow
} elseif {[given top_netlist]} {
    own::load_flat [value top_netlist] [value port_netlist] [value top_spef] [value port_spef] [value sdc] slow
} else {
    own::stop "give database= or top_netlist= and port_netlist="
}

# nominal SS arrivals through the built tree
set_propagated_clock [all_clocks]
unset_timing_derate
own::update_timing
foreach clock [all_clocks] {
    own::check_tree $clock
}

set tolerance [dict get $options tolerance_ps]
dict for {group entry} $groups {
    set target [dict get $entry offset]
    set sinks [own::schedule_pins [dict get $entry sinks]]
    set references [own::schedule_pins [dict get $entry references]]
    if {![dict size $sinks]} {
        own::result 0 $group "no pin matches the sinks [dict get $entry sinks]"
        continue
    }

    set worst_error -1.0
    set worst ""
    set count 0
    set unpaired {}
    dict for {key pins} $sinks {
        if {![dict exists $references $key]} {
            lappend unpaired [get_full_name [lindex $pins 0]]
            continue
        }
        set arrivals [lmap pin [dict get $references $key] {own::arrival $pin}]
        set centre [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        foreach pin $pins {
            set offset [expr {[own::arrival $pin] - $centre}]
            set error [expr {abs($offset - $target)}]
            incr count
            if {$error > $worst_error} {
                set worst_error $error
                set worst [list [get_full_name $pin] $offset [llength $arrivals] $spread]
            }
        }
    }
    if {[llength $unpaired]} {
        own::result 0 $group "[llength $unpaired] sinks have no references, first [lindex $unpaired 0]"
        continue
    }
    lassign $worst pin offset reference_count spread
    own::figure skew_${group}_offset_ps [format %.1f $offset]
    own::figure skew_${group}_error_ps [format %.1f $worst_error]
    own::result [expr {$worst_error <= $tolerance}] $group \
        [format "%d sinks, worst %s at %+.1f ps from the mean of %d references (spread %.1f ps), target %+g within %g ps" \
            $count $pin $offset $reference_count $spread $target $tolerance]
}

own::finish
