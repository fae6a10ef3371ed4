# CI gate on the globally placed partition: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
set block [ord::get_db_block]

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "ci_check: FAIL $message"
}

# The mode's own constraints. Every object they name must exist, every endpoint must
# be constrained, and every exception must cover some path.
set mode $::env(CI_MODE)
set sdc [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "$::env(LTL_ROOT)/constraints/ltl_port_$mode.sdc"}]
utl::redirectStringBegin
set read_error [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts $log
if {$read_error} {
    fail "$mode: $sdc does not read: $message"
}
foreach line [split $log "\n"] {
    if {[regexp {WARNING STA|ERROR STA} $line]} {
        fail "$mode: $line"
    }
}

if {![check_setup -verbose]} {
    fail "$mode: check_setup reports unconstrained or unclocked logic"
}

# check_setup passes over an output that has lost its delay, so every output with a
# timing path must also have a constrained one. Tied outputs have no path at all.
foreach port [all_outputs] {
    if {[llength [find_timing_paths -to $port -path_delay max -group_path_count 1]]} continue
    if {[llength [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 1]]} {
        fail "$mode: output [get_full_name $port] is unconstrained"
    }
}

# Exceptions as the timer holds them. A hold-only false path is looked up among the
# setup paths it shares, since the timer drops the paths that it removes.
proc covered_paths {command args} {
    set arguments {}
    set delay max
    set split 0
    while {[llength $args]} {
        set args [lassign $args flag]
        switch -- $flag {
            -from - -to - -through {
                set args [lassign $args objects]
                lappend arguments $flag $objects
            }
            -hold { set split 1 }
            -setup {
                set split 1
                set delay min
            }
        }
    }
    if {$command eq "set_false_path" && !$split} {
        return 0
    }
    llength [find_timing_paths {*}$arguments -path_delay $delay -unconstrained -group_path_count 1]
}
set canonical [file join $::env(OBJECTS_DIR) ci_$mode.sdc]
write_sdc -no_timestamp $canonical
set text [string map [list "\\\n" " "] [read [open $canonical]]]
foreach line [split $text "\n"] {
    if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
        if {![eval covered_paths $line]} {
            fail "$mode: exception covers no path: $line"
        }
    }
}

# Macros: placed, fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$macro getName] is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$macro getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros [$macro getName] and [$other getName] overlap"
        }
    }
}
puts "ci_check: [llength $macros] macros"

# Supplies: every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
# The cells are not legalized yet, so the grid check leaves them to the pin check above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net grid is not connected throughout: $message"
    }
}

if {[llength $failures]} {
    puts "ci_check: [llength $failures] failures"
    exit 1
}
puts "ci_check: pass"
