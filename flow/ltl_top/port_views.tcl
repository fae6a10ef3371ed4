# Stand-in views of ltl_port from its newest database, until the partition writes its own.
# One corner a session: with several loaded, the fast view gets the slow clock-to-output.

set corner $::env(VIEW_CORNER)
read_db $::env(PORT_DB)

if {$corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(PORT_VIEWS)/ltl_port.lef
    exit
}

# every threshold flavour of the corner, since the partition may use any of them
set process [dict get {slow SS fast FF typ TT} $corner]
foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_${process}_nldm_*]] {
    read_liberty $lib
}
read_sdc $::env(LTL_ROOT)/constraints/ltl_port_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A driving cell would be counted into every arc of the model, so the inputs get a
# plain transition instead.
set_input_transition 10 [all_inputs]

# Before the partition's clock tree its clock nets are unbuffered, and their placed
# wires would give the model clock-tree paths of several ns. Such a database is then
# modelled with ideal clocks and without wire delays.
if {[regexp {^[456]_} [file tail $::env(PORT_DB)]]} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set lib $::env(PORT_VIEWS)/ltl_port_$corner.lib
write_timing_model $lib

# The unbuffered clock nets still load the clock gates, whose delays the model adds as
# clock-tree paths of up to 3.6 ns. Those arcs are dropped before the tree exists, so
# the top sees the partition's registers at its clock pins.
if {![regexp {^[456]_} [file tail $::env(PORT_DB)]]} {
    set in [open $lib]
    set lines [split [read $in] "\n"]
    close $in
    set kept {}
    set group {}
    foreach line $lines {
        if {$group ne ""} {
            lappend group $line
            if {$line eq "      \}"} {
                if {![string match *_clock_tree_path* [join $group]]} {
                    lappend kept {*}$group
                }
                set group {}
            }
        } elseif {$line eq "      timing() \{"} {
            set group [list $line]
        } else {
            lappend kept $line
        }
    }
    set out [open $lib w]
    puts -nonewline $out [join $kept "\n"]
    close $out
}
