# Clock insertion and skew at SS against the budgets, per level or flat

source [file join [file dirname [info script]] common.tcl]

set options [own::arguments {
    level {}
    sdc {}
    database -
    spef -
    top_netlist -
    port_netlist -
    top_spef -
    port_spef -
    schedule -
    insertion_ps -
    pin_ps -
    inside_ps -
    core_skew_ps -
    phy_skew_ps -
    partition_skew_ps -
    top_skew_ps -
}]
proc option {key} {
    global options
    set value [dict get $options $key]
    if {$value eq "-"} {
        own::stop "level [dict get $options level] needs $key="
    }
    return $value
}
proc given {key} {
    global options
    expr {[dict get $options $key] ne "-"}
}

set level [dict get $options level]
switch -- $level {
    port - top {
        own::load_database [option database] [option sdc] \
            [expr {[given spef] ? [option spef] : ""}] slow
        set design [[ord::get_db_block] getName]
    }
    flat {
        set partitions [own::load_flat [option top_netlist] [option port_netlist] \
            [expr {[given top_spef] ? [option top_spef] : ""}] \
            [expr {[given port_spef] ? [option port_spef] : ""}] [option sdc] slow]
        set design flat
    }
    default {
        own::stop "level is port, top or flat, not '$level'"
    }
}

# The budgets are nominal SS figures, so the OCV derates of the constraints are
# taken off before arrivals are read.
set_propagated_clock [all_clocks]
unset_timing_derate
own::update_timing

# Scheduled sinks keep their insertion but stay out of the skew.
set scheduled {}
if {[given schedule]} {
    dict for {group entry} [own::read_schedule [option schedule]] {
        dict for {key pins} [own::schedule_pins [dict get $entry sinks]] {
            foreach pin $pins {
                dict set scheduled [get_full_name $pin] $group
            }
        }
    }
}

proc spread {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
proc mean {values} {
    expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}
}
proc ps {value} {
    format %.1f $value
}

# partition clock pin of a top clock: core_clk reaches all eight, a PHY clock one
proc partition_port {clock} {
    if {$clock eq "core_clk"} {
        return [list * core_clk]
    }
    if {[regexp {^p([0-7])_(tx|rx)_clk$} $clock -> n kind]} {
        return [list $n ${kind}_clk]
    }
    own::stop "clock $clock is neither core_clk nor a port's tx_clk or rx_clk"
}

proc skew_limit {clock} {
    expr {$clock eq "core_clk" ? [option core_skew_ps] : [option phy_skew_ps]}
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    own::check_tree $clock
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        dict set registers [get_full_name $pin] [own::arrival $pin]
    }
    set free [dict filter $registers script {pin arrival} {expr {![dict exists $scheduled $pin]}}]
    set excluded [expr {[dict size $registers] - [dict size $free]}]

    switch -- $level {
        port {
            if {![dict size $registers]} {
                own::stop "no registers on $name"
            }
            set latest [tcl::mathfunc::max {*}[dict values $registers]]
            set skew [spread [dict values $free]]
            own::figure ${design}_${name}_insertion_ps [ps $latest]
            own::figure ${design}_${name}_skew_ps [ps $skew]
            own::result [expr {$latest <= [option inside_ps]}] ${name}_insertion \
                "latest of [dict size $registers] registers at [ps $latest] ps, budget [option inside_ps] ps"
            set limit [expr {$name eq "core_clk" ? [option partition_skew_ps] : [option phy_skew_ps]}]
            own::result [expr {$skew <= $limit}] ${name}_skew \
                "[ps $skew] ps over [dict size $free] registers ($excluded scheduled), limit $limit ps"
        }
        top {
            lassign [partition_port $name] n port
            set pins [get_pins -quiet u_port$n/$port]
            if {[llength $pins] != ($n eq "*" ? 8 : 1)} {
                own::stop "$name reaches [llength $pins] partition pins u_port$n/$port"
            }
            set arrivals [lmap pin $pins {own::arrival $pin}]
            set latest [tcl::mathfunc::max {*}$arrivals]
            own::figure ${design}_${name}_partition_pin_ps [ps $latest]
            own::result [expr {$latest <= [option pin_ps]}] ${name}_partition_pins \
                "latest of [llength $pins] partition clock pins at [ps $latest] ps, budget [option pin_ps] ps"
            if {$name eq "core_clk"} {
                set skew [spread [dict values $free]]
                own::figure ${design}_${name}_skew_ps [ps $skew]
                own::result [expr {$skew <= [option top_skew_ps]}] ${name}_skew \
                    "[ps $skew] ps over [dict size $free] registers of the top ($excluded scheduled), limit [option top_skew_ps] ps"
            }
        }
        flat {
            lassign [partition_port $name] n port

            # A partition pin is timed at the first leaf pins that its net reaches inside.
            set pin_arrival {}
            foreach cell $partitions {
                set instance [get_full_name $cell]
                if {$n ne "*" && $instance ne "u_port$n"} continue
                set loads {}
                foreach pin [get_pins -quiet -of_objects [get_nets $instance/$port] -filter "direction == input"] {
                    if {![get_property $pin is_hierarchical] && [string match $instance/* [get_full_name $pin]]} {
                        lappend loads [get_full_name $pin]
                    }
                }
                if {![llength $loads]} {
                    own::stop "no leaf pins behind $instance/$port"
                }
                dict set pin_arrival $instance [tcl::mathfunc::min {*}[lmap pin $loads {own::arrival [get_pins $pin]}]]
            }

            set inside {}
            set top_free {}
            dict for {pin arrival} $registers {
                set instance [lindex [split $pin /] 0]
                if {[dict exists $pin_arrival $instance]} {
                    dict lappend inside $instance [expr {$arrival - [dict get $pin_arrival $instance]}]
                } elseif {[dict exists $free $pin]} {
                    lappend top_free $arrival
                }
            }
            if {![dict size $inside]} {
                own::stop "no partition registers on $name"
            }
            set latest [tcl::mathfunc::max {*}[dict values $registers]]
            set latest_pin [tcl::mathfunc::max {*}[dict values $pin_arrival]]
            set latest_inside [tcl::mathfunc::max {*}[concat {*}[dict values $inside]]]
            set skew [spread [dict values $free]]
            own::figure ${design}_${name}_insertion_ps [ps $latest]
            own::figure ${design}_${name}_partition_pin_ps [ps $latest_pin]
            own::figure ${design}_${name}_inside_ps [ps $latest_inside]
            own::figure ${design}_${name}_skew_ps [ps $skew]
            own::result [expr {$latest <= [option insertion_ps]}] ${name}_insertion \
                "latest of [dict size $registers] registers at [ps $latest] ps, budget [option insertion_ps] ps"
            own::result [expr {$latest_pin <= [option pin_ps]}] ${name}_partition_pins \
                "latest partition clock pin at [ps $latest_pin] ps, budget [option pin_ps] ps"
            own::result [expr {$latest_inside <= [option inside_ps]}] ${name}_inside \
                "latest register [ps $latest_inside] ps behind its partition pin, budget [option inside_ps] ps"
            own::result [expr {$skew <= [skew_limit $name]}] ${name}_skew \
                "[ps $skew] ps over [dict size $free] registers ($excluded scheduled), limit [skew_limit $name] ps"

            # The core skew is split: the spread inside each partition, and the spread of
            # the top's registers against each partition's pin plus its mean inside delay.
            if {$name eq "core_clk"} {
                set partition_skew [tcl::mathfunc::max {*}[lmap {instance values} $inside {spread $values}]]
                set entries $top_free
                dict for {instance values} $inside {
                    lappend entries [expr {[dict get $pin_arrival $instance] + [mean $values]}]
                }
                set top_skew [spread $entries]
                own::figure ${design}_${name}_partition_skew_ps [ps $partition_skew]
                own::figure ${design}_${name}_top_skew_ps [ps $top_skew]
                own::result [expr {$partition_skew <= [option partition_skew_ps]}] ${name}_partition_skew \
                    "widest spread inside a partition [ps $partition_skew] ps, share [option partition_skew_ps] ps"
                own::result [expr {$top_skew <= [option top_skew_ps]}] ${name}_top_skew \
                    "[ps $top_skew] ps over [llength $top_free] top registers and [dict size $inside] partitions, share [option top_skew_ps] ps"
            }
        }
    }
}

own::finish
