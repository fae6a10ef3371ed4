# Verilog netlist of a database without its taps, fill and decap cells

source [file join [file dirname [info script]] common.tcl]

set options [own::arguments {
    database {}
    netlist {}
}]
own::input database [dict get $options database]
read_db [dict get $options database]

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
file mkdir [file dirname [dict get $options netlist]]
write_verilog -remove_cells $physical [dict get $options netlist]
own::result [file exists [dict get $options netlist]] netlist \
    "[dict get $options netlist] from [dict get $options database], [llength $physical] physical masters left out"
own::finish
