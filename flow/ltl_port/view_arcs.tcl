# Corrections of a written timing model, sourced by views.tcl
#
# write_timing_model gives each output one clock-to-output arc from its latest path,
# and leaves the on-chip variation derates out of its check arcs. The top derates a
# model's delay arcs like any cell's, but not its check arcs. So each check arc gets
# the derates of the paths inside the partition folded in here, and in the fast view
# each output arc moves to its earliest path, since that corner decides hold at the
# top. The slow and typical views keep the latest path for setup. Every arc moves by
# the difference of two timer figures taken at the same conditions, so the model's
# load tables keep their shape. A check arc also becomes a table over the input's
# slew: as one figure taken at zero slew it read setup at SS up to 124.8 ps early
# at inputs that the top drives over long wires.

# input slews of the check tables, in ps, up to the library's 320 ps limit
namespace eval view_arcs {
    variable slews {0.0 60.0 150.0 320.0}
}

proc view_arcs::derates {early late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early $early $kind
        set_timing_derate -late $late $kind
    }
}

# timing groups of the model, as {pin related_pin timing_type}
proc view_arcs::groups {lines} {
    set groups {}
    set pin ""
    set related ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
            if {$type in {rising_edge setup_rising hold_rising}} {
                lappend groups [list $pin $related $type]
            }
        }
    }
    return $groups
}

# One figure in ps, with every port at 0 and no uncertainty: the arrival at an
# output (latest or earliest) for one edge, or the requirement of an input's check
# over both edges, which keeps the search from each input to one pass. "" where no
# path is timed.
proc view_arcs::figure {port type edge earliest period} {
    switch -- $type {
        rising_edge {
            set delay [expr {$earliest ? "min" : "max"}]
            set paths [find_timing_paths -path_delay $delay -${edge}_to [get_ports $port]]
        }
        setup_rising {
            set paths [find_timing_paths -path_delay max -from [get_ports $port]]
        }
        hold_rising {
            set paths [find_timing_paths -path_delay min -from [get_ports $port]]
        }
    }
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    switch -- $type {
        rising_edge {
            return [expr {[$path data_arrival_time] * 1e12}]
        }
        setup_rising {
            return [expr {$period - $slack}]
        }
        hold_rising {
            return [expr {-$slack}]
        }
    }
}

# shift of each arc in ps, keyed by {pin related_pin timing_type edge}: a delay arc
# as {kind delay shift S}, a check arc as {kind check shifts {S ...}} with one shift
# for each input slew of the table
proc view_arcs::shifts {groups fast} {
    set clock_of [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] $clock
        }
    }

    # ports at 0 against the clock of their arcs
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach group $groups {
        lassign $group pin related type
        set clock [dict get $clock_of $related]
        if {$type eq "rising_edge"} {
            set_output_delay 0 -clock $clock [get_ports $pin]
        } else {
            set_input_delay 0 -clock $clock [get_ports $pin]
        }
    }

    # figures without derates
    view_arcs::derates 1.0 1.0
    set plain [dict create]
    set earliest [dict create]
    foreach group $groups {
        lassign $group pin related type
        set period [expr {[get_property [dict get $clock_of $related] period] * 1e12}]
        if {$type ne "rising_edge"} {
            set figure [view_arcs::figure $pin $type "" 0 $period]
            foreach edge {rise fall} {
                dict set plain [list {*}$group $edge] $figure
            }
            continue
        }
        foreach edge {rise fall} {
            dict set plain [list {*}$group $edge] [view_arcs::figure $pin $type $edge 0 $period]
            if {$fast} {
                dict set earliest [list {*}$group $edge] [view_arcs::figure $pin $type $edge 1 $period]
            }
        }
    }

    # derated check figures at each input slew of the table
    view_arcs::derates 0.95 1.05
    set derated [dict create]
    foreach slew $::view_arcs::slews {
        foreach group $groups {
            lassign $group pin related type
            if {$type ne "rising_edge"} {
                set_input_transition $slew [get_ports $pin]
            }
        }
        foreach group $groups {
            lassign $group pin related type
            if {$type eq "rising_edge"} {
                continue
            }
            set period [expr {[get_property [dict get $clock_of $related] period] * 1e12}]
            set figure [view_arcs::figure $pin $type "" 0 $period]
            foreach edge {rise fall} {
                dict lappend derated [list {*}$group $edge] $figure
            }
        }
    }

    set result [dict create]
    foreach key [dict keys $plain] {
        set base [dict get $plain $key]
        if {[dict exists $earliest $key]} {
            set moved [dict get $earliest $key]
            if {$base eq ""} {
                continue
            }
            if {$moved eq ""} {
                error "view_arcs: no earliest path for the arc $key"
            }
            dict set result $key [dict create kind delay shift [expr {$moved - $base}]]
        } elseif {[dict exists $derated $key]} {
            set moved [dict get $derated $key]
            if {$base eq "" || "" in $moved} {
                continue
            }
            set slew_shifts [lmap figure $moved {expr {$figure - $base}}]
            dict set result $key [dict create kind check shifts $slew_shifts]
        }
    }
    return $result
}

# Writes the model with each arc's delay or constraint tables moved by its shift.
proc view_arcs::apply {model shifts} {
    set file [open $model]
    set lines [split [read $file] "\n"]
    close $file

    set pin ""
    set related ""
    set type ""
    set edge ""
    set in_values 0
    set moved 0
    set output {}
    set driven 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set driven 0
        } elseif {[regexp {^\s*direction : output;} $line]} {
            set driven 1
        } elseif {$driven && [regexp {^(\s*capacitance : )[0-9.]+;} $line -> head]} {
            # An output's own capacitance is already inside its arcs, and the top
            # would add it to the load once more.
            set line "${head}0.0000;"
        } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : (\w+)} $line -> name]} {
            set type $name
        } elseif {[regexp {^\s*(cell_rise|rise_constraint)\(} $line]} {
            set edge rise
        } elseif {[regexp {^\s*(cell_fall|fall_constraint)\(} $line]} {
            set edge fall
        } elseif {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
            set edge ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            set edge ""
        }
        set key [list $pin $related $type $edge]
        if {$edge ne "" && [regexp {^\s*values\(} $line]} {
            set in_values 1
        }
        if {$in_values && [dict exists $shifts $key]} {
            set arc [dict get $shifts $key]
        } else {
            set arc {}
        }
        if {$arc ne "" && [dict get $arc kind] eq "check"} {
            regexp {"([^"]+)"} $line -> scalar
            set values [lmap shift [dict get $arc shifts] {format %.5f [expr {$scalar + $shift}]}]
            set line "          index_1(\"[join $::view_arcs::slews {, }]\");\n          values(\"[join $values {, }]\");"
            lset output end [string map {(scalar) (constraint_slew)} [lindex $output end]]
            incr moved
        } elseif {$arc ne ""} {
            set shift [dict get $arc shift]
            set parts [split $line "\""]
            for {set index 1} {$index < [llength $parts]} {incr index 2} {
                set numbers [lmap value [split [lindex $parts $index] ","] {
                    format %.5f [expr {[string trim $value] + $shift}]
                }]
                lset parts $index [join $numbers ", "]
            }
            set line [join $parts "\""]
            incr moved
        }
        if {$in_values && [string match {*);*} $line]} {
            set in_values 0
            set edge ""
        }
        lappend output $line
    }

    set at [lsearch -regexp $output {^\s*lu_table_template\(}]
    set template [list "  lu_table_template(constraint_slew) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"[join $::view_arcs::slews {, }]\");" "  \}"]
    set output [linsert $output $at {*}$template]
    set file [open $model w]
    puts -nonewline $file [join $output "\n"]
    close $file
    return $moved
}
