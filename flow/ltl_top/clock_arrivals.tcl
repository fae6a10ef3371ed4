# ltl_top clock arrivals at SS, for the clock bias table (clock_bias.py): the top's
# registers' mean, each bank's registers' mean, each partition's and each SRAM's clock
# pin, late arrivals with the functional constraints' derates, as clock_rebalance.tcl
# reads them. Either at global-route parasitics (database=5_1_grt.odb, no spef) or at
# sign-off's extraction (database=renamed final database, spef=its SS SPEF).
# Run by clock_bias.py.

source [file join [file dirname [info script]] .. .. scripts own common.tcl]

set options [own::arguments {database {} spef - views {} out {}}]
dict with options {}
own::input database $database
read_db $database
own::read_libraries slow
own::input "partition view" $views/ltl_port_slow.lib
read_liberty $views/ltl_port_slow.lib
read_sdc [file join [file dirname [info script]] .. .. constraints ltl_top_func.sdc]
set_propagated_clock [all_clocks]
if {$spef ne "-"} {
    own::read_spef $spef ""
    set source "extraction $spef"
} else {
    source [file join [file dirname [info script]] set_rc.tcl]
    if {[catch {estimate_parasitics -global_routing} message]} {
        own::stop "no global route in $database: $message"
    }
    set source "global-route estimate"
}
find_timing_paths -path_delay max -group_path_count 1

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        own::stop "no clock arrival at [get_full_name $pin]"
    }
    return $value
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set registers {}
foreach pin [all_registers -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers [arrival $pin]
    }
}
if {![llength $registers]} {
    own::stop "no scan flops at the top"
}
set file [open $out w]
puts $file "# clock arrivals at SS, late, ps: $source of $database"
puts $file [format "registers\t%.1f" [mean $registers]]
set partitions 0
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    switch -- [[$inst getMaster] getName] {
        ltl_port {
            puts $file [format "%s\t%.1f" $name [arrival [get_pins $name/core_clk]]]
            incr partitions
        }
        fakeram_256x128 {
            regexp {^([^./]+)[./]} $name -> bank
            set bank_pins [get_pins -quiet "${bank}.*_q*/CLK"]
            if {![llength $bank_pins]} {
                own::stop "no bank registers for $name"
            }
            set pin [get_pins [string map {[ \\[ ] \\]} $name]/clk]
            puts $file [format "%s\t%.1f\t%.1f" $name [arrival $pin] [mean [lmap ref $bank_pins {arrival $ref}]]]
            incr srams
        }
    }
}
close $file
if {$partitions != 8 || $srams != 16} {
    own::stop "found $partitions partitions and $srams SRAMs, expected 8 and 16"
}
puts "clock_arrivals.tcl: wrote $out ($source)"
