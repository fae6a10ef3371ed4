# Port budgets of one mode against the mean clock arrival of each delay's own clock
# at SS, on the routed top (openroad). For each input and output delay the window
# [min, max] is moved by the reference pin's arrival (midway between early and late)
# less that clock's mean over the top's registers (0 where the delay has no reference
# pin and the clock reaches no register of the top, as for the PHY clocks, which
# reach only the partitions), the other way for outputs, and must reach from at most
# min_ns to at least max_ns. The reference is the register nearest the mean, not at
# it, so each end may miss by tolerance_ns (1 ps).

source [file join [file dirname [info script]] common.tcl]

set options [own::arguments {
    database {}
    sdc {}
    view {}
    spef -
    min_ns 0
    max_ns {}
    tolerance_ns 0.001
}]
set spef [expr {[dict get $options spef] eq "-" ? "" : [dict get $options spef]}]

set ::clock_tree_built 1
own::load_database [dict get $options database] [dict get $options sdc] $spef slow [dict get $options view]
own::update_timing

# the delays as the session holds them, in ns
set written [file join [file dirname [dict get $options database]] port_windows_[pid].sdc]
set_cmd_units -time ns
write_sdc -no_timestamp $written
set file [open $written]
set lines [split [read $file] "\n"]
close $file
file delete $written

# clock -> mean in ns
set means [dict create]
proc mean_of {clock} {
    global means
    if {![dict exists $means $clock]} {
        dict set means $clock [expr {[mean_clock_arrival $clock] + 0.0}]
    }
    return [dict get $means $clock]
}

# {direction port clock} -> {min {values} max {values} reference pin}
set delays [dict create]
set parsed 0
foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s} $line -> direction]} {
        continue
    }
    if {![regexp {^set_\S+\s+(-?[0-9.eE+-]+)\s} $line -> value]
        || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
        own::stop "unparsed delay line: $line"
    }
    set sides [expr {[string match *-min* $line] ? "min" : ([string match *-max* $line] ? "max" : "min max")}]
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
    foreach port $ports {
        foreach side $sides {
            dict lappend delays [list $direction $port $clock] $side $value
        }
        dict set delays [list $direction $port $clock] reference $reference
    }
    incr parsed
}
if {!$parsed} {
    own::stop "the constraints hold no port delay"
}
puts "input: $parsed delay lines"

set missed {}
set judged 0
set tolerance [dict get $options tolerance_ns]
dict for {key entry} $delays {
    lassign $key direction port clock
    if {![dict exists $entry min] || ![dict exists $entry max]} {
        own::stop "$direction delay of $port on $clock has no [expr {[dict exists $entry min] ? "max" : "min"}] value"
    }
    set low [tcl::mathfunc::min {*}[dict get $entry min]]
    set high [tcl::mathfunc::max {*}[dict get $entry max]]
    set reference [dict get $entry reference]
    set arrival 0.0
    if {$reference ne ""} {
        # midway between the early and the late arrival, as the mean is taken
        set pin [get_pins $reference]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $early]} {
            own::stop "no early clock arrival at $reference ('$early')"
        }
        set arrival [expr {([own::arrival $pin] + $early) / 2.0}]
    }
    set offset [expr {$arrival - [mean_of $clock]}]
    if {$direction eq "output"} {
        set offset [expr {-$offset}]
    }
    set from [expr {$low + $offset}]
    set to [expr {$high + $offset}]
    incr judged
    if {$from > [dict get $options min_ns] + $tolerance || $to < [dict get $options max_ns] - $tolerance} {
        lappend missed [format "%s %s on %s: \[%.4f, %.4f\] ns" $direction $port $clock $from $to]
    }
}
dict for {clock mean} $means {
    puts [format "mean clock arrival %s %.4f ns" $clock $mean]
}
own::figure port_windows_judged $judged
own::result [expr {![llength $missed]}] "port windows" \
    "[llength $missed] of $judged port delays short of \[[dict get $options min_ns], [dict get $options max_ns]\] ns[expr {[llength $missed] ? ": [join [lrange $missed 0 9] {; }]" : ""}]"
own::finish
