# Arguments, results and design loading for every own check

namespace eval own {
    variable failures 0
    variable results 0
    variable check [file rootname [file tail $::argv0]]
}

# key=value arguments over a dict of defaults; a default of {} marks a required key
proc own::arguments {defaults} {
    set values $defaults
    foreach argument $::argv {
        if {![regexp {^([a-z_]+)=(.*)$} $argument -> key value]} {
            own::stop "argument '$argument' is not key=value"
        }
        if {![dict exists $defaults $key]} {
            own::stop "unknown argument '$key', known: [dict keys $defaults]"
        }
        dict set values $key $value
    }
    dict for {key value} $values {
        if {$value eq "" && [dict get $defaults $key] eq ""} {
            own::stop "argument '$key' is missing"
        }
    }
    return $values
}

proc own::figure {name value} {
    puts "FIGURE $name $value"
}

proc own::note {text} {
    puts "note: $text"
}

proc own::result {ok item detail} {
    variable failures
    variable results
    incr results
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        incr failures
        puts "FAIL $item: $detail"
    }
}

# A check that cannot run fails at once.
proc own::stop {reason} {
    variable check
    puts "FAIL $check: $reason"
    exit 1
}

proc own::finish {} {
    variable failures
    variable results
    variable check
    if {!$results} {
        own::stop "nothing was judged"
    }
    if {$failures} {
        puts "$check: $failures of $results items missed"
        exit 1
    }
    puts "$check: all $results items met"
    exit 0
}

proc own::need_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        own::stop "$what '$path' is not there"
    }
}

# Name each input in the log, so a figure can be traced to its run.
proc own::input {what path} {
    own::need_file $path $what
    puts "input: $what $path"
}

# Liberty of every cell flavour and the window SRAM at one corner (slow or fast)
proc own::libraries {corner} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set tag [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $directory/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
        }
        lappend files $directory/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $directory/fakeram_256x128.lib
    foreach file $files {
        own::need_file $file "Liberty file"
    }
    return $files
}

# The kit's Liberty warns about output timing groups in every file.
proc own::read_libraries {corner} {
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
    } else {
        suppress_msg 1212
    }
    foreach file [own::libraries $corner] {
        read_liberty $file
    }
}

# One level's database with its constraints and parasitics (openroad), clocks
# propagated, and with view a Liberty view of its hardened blocks. The placement
# estimate leaves out ideal clock nets, so the clocks are propagated first.
proc own::load_database {database sdc spef corner {view ""}} {
    own::input database $database
    own::input constraints $sdc
    read_db $database
    own::read_libraries $corner
    if {$view ne ""} {
        own::input "partition view" $view
        read_liberty $view
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        own::read_spef $spef ""
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        own::note "no SPEF given, parasitics estimated from placement"
    }
}

# The names hold dots from synthesis, so a SPEF is read with its own divider.
proc own::read_spef {spef path} {
    own::input SPEF $spef
    set divider /
    set file [open $spef]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $file
    sta::set_path_divider $divider
    if {$path eq ""} {
        ::read_spef $spef
    } else {
        ::read_spef -path $path $spef
    }
    sta::set_path_divider /
}

# Both levels' netlists linked flat at the top (sta), each partition copy with its
# own SPEF path
proc own::load_flat {top_netlist port_netlist top_spef port_spef sdc corner {view ""}} {
    own::input "top netlist" $top_netlist
    own::input "partition netlist" $port_netlist
    own::input constraints $sdc
    own::read_libraries $corner
    read_verilog $port_netlist
    read_verilog $top_netlist
    link_design ltl_top
    set partitions [get_cells -filter "ref_name == ltl_port" *]
    if {[llength $partitions] != 8} {
        own::stop "expected 8 ltl_port instances at the top, linked [llength $partitions]"
    }
    read_sdc $sdc
    if {$top_spef ne "" || $port_spef ne ""} {
        own::read_spef $top_spef ""
        foreach cell $partitions {
            own::read_spef $port_spef [get_full_name $cell]
        }
    } else {
        own::note "no SPEF given, nets are timed without parasitics"
    }
    return $partitions
}

# Skew schedule: one offset a line under the header, tab separated. Sinks and
# references are clock-pin globs; <n> stands for the same text in both, so that a
# sink is paired with its own references.
proc own::read_schedule {path} {
    own::input "skew schedule" $path
    set header [list group sinks references offset_ps reason]
    set groups {}
    set seen_header 0
    set number 0
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line "\t"]
        if {!$seen_header} {
            if {$fields ne $header} {
                own::stop "$path:$number: header is '$line', expected [join $header {, }]"
            }
            set seen_header 1
            continue
        }
        if {[llength $fields] != 5} {
            own::stop "$path:$number: [llength $fields] fields, expected 5"
        }
        lassign $fields group sinks references offset reason
        if {![regexp {^[a-z][a-z0-9_]*$} $group] || [dict exists $groups $group]} {
            own::stop "$path:$number: group '$group' is not a new lower-case name"
        }
        if {![string is double -strict $offset]} {
            own::stop "$path:$number: offset '$offset' is not a number"
        }
        if {[string trim $reason] eq ""} {
            own::stop "$path:$number: group $group has no reason"
        }
        foreach pattern [list $sinks $references] {
            if {![regexp {^[^\s]+/[^\s/]+$} $pattern]} {
                own::stop "$path:$number: '$pattern' is not INSTANCE/PIN"
            }
        }
        dict set groups $group [dict create sinks $sinks references $references offset $offset \
            reason $reason line $number]
    }
    close $file
    if {!$seen_header} {
        own::stop "$path has no header line"
    }
    return $groups
}

# Pins that a schedule pattern names, as a dict of pairing key to pins
proc own::schedule_pins {pattern} {
    set regex ^
    set rest $pattern
    while {$rest ne ""} {
        if {[string match <n>* $rest]} {
            append regex {([^/.]+)}
            set rest [string range $rest 3 end]
            continue
        }
        set char [string index $rest 0]
        set rest [string range $rest 1 end]
        switch -- $char {
            * { append regex .* }
            ? { append regex . }
            default {
                if {[string is alnum $char] || $char eq "_"} {
                    append regex $char
                } else {
                    append regex \\$char
                }
            }
        }
    }
    append regex {$}
    set by_key {}
    foreach pin [get_pins -quiet [string map {<n> *} $pattern]] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![regexp $regex $name -> key]} {
            set key ""
        }
        dict lappend by_key $key $pin
    }
    return $by_key
}

# Arrivals are read only once timing is up to date; openroad crashes otherwise.
proc own::update_timing {} {
    find_timing_paths -path_delay max -group_path_count 1
    return
}

# Nominal clock arrival at a pin, the late rising edge
proc own::arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        own::stop "no clock arrival at [get_full_name $pin] ('$value')"
    }
    return $value
}

# A clock port that still drives its sinks directly has no tree yet.
proc own::check_tree {clock} {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet [get_full_name $source]]
        if {$net eq ""} {
            own::stop "no net on the source [get_full_name $source] of [get_name $clock]"
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set loads [lsearch -all -inline -exact [lmap pin $loads {get_property $pin is_hierarchical}] 0]
        if {[llength $loads] > 64} {
            own::stop "[get_name $clock] drives [llength $loads] pins from its port, no clock tree is built"
        }
    }
}

# Port budgets as sign-off counts them at the top. Installed before the constraints
# are read, this replaces the reference pin of every port delay by the top's own
# register nearest the mean of the top's own registers, or drops it where the top
# has none on that clock (the PHY clocks), so the budget starts at the pin's edge.
# Read flat, the partitions' flops would otherwise join the mean, and in sta the
# partitions' and SRAMs' clock pins as well.
proc own::top_reference {} {
    variable references {}
    foreach command {set_input_delay set_output_delay} {
        if {[info commands ::own::plain_$command] eq ""} {
            rename ::$command ::own::plain_$command
            proc ::$command {args} "own::refer $command \$args"
        }
    }
}

proc own::refer {command arguments} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
        set pin [own::reference_pin $clock]
        if {$pin eq ""} {
            set arguments [lreplace $arguments $at [expr {$at + 1}]]
        } else {
            lset arguments [expr {$at + 1}] $pin
        }
    }
    ::own::plain_$command {*}$arguments
}

# The top's own register nearest their mean latency (midway between early and
# late), "" where the top has none on the clock
proc own::reference_pin {clock} {
    variable references
    if {[dict exists $references $clock]} {
        return [dict get $references $clock]
    }
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [get_cells -of_objects $pin]
        if {[string first / [get_full_name $instance]] >= 0} continue
        if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        lappend latencies [list [expr {($early + $late) / 2.0}] $pin]
    }
    set reference ""
    if {[llength $latencies]} {
        set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies {lindex $item 0}]] / [llength $latencies]}]
        set nearest ""
        foreach item $latencies {
            lassign $item latency pin
            if {$nearest eq "" || abs($latency - $mean) < abs($nearest - $mean)} {
                set nearest $latency
                set reference $pin
            }
        }
        own::note [format "%s port budgets count from %s at %.1f ps, the mean of the top's %d registers %.1f ps" \
            $clock [get_full_name $reference] $nearest [llength $latencies] $mean]
    } else {
        own::note "$clock has no register at the top, its port budgets count from the pin's edge"
    }
    dict set references $clock $reference
    return $reference
}

# The top at one corner (sta) with its partitions either linked flat from their
# netlist, each copy with the partition's SPEF, or as the partition's Liberty view.
# Parasitics are read before the constraints, as sign-off reads them, so that the
# port budgets' reference register is chosen on routed delays.
proc own::load_top {top_netlist port_netlist view top_spef port_spef sdc corner} {
    own::input "top netlist" $top_netlist
    own::input constraints $sdc
    own::read_libraries $corner
    if {$view ne ""} {
        own::input "partition view" $view
        read_liberty $view
    } else {
        own::input "partition netlist" $port_netlist
        read_verilog $port_netlist
    }
    read_verilog $top_netlist
    link_design ltl_top
    set partitions [get_cells -filter "ref_name == ltl_port" *]
    if {[llength $partitions] != 8} {
        own::stop "expected 8 ltl_port instances at the top, linked [llength $partitions]"
    }
    if {$top_spef ne ""} {
        own::read_spef $top_spef ""
    }
    if {$view eq "" && $port_spef ne ""} {
        foreach cell $partitions {
            own::read_spef $port_spef [get_full_name $cell]
        }
    }
    if {$top_spef eq "" || ($view eq "" && $port_spef eq "")} {
        own::note "a level without SPEF is timed without parasitics"
    }
    own::top_reference
    read_sdc $sdc
    return $partitions
}
