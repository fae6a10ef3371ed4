# Port buffers of the north pins, kept in the pin band

source [file join [file dirname [info script]] plan.tcl]

# The flow's own buffer_ports is off (DONT_BUFFER_PORTS), because the buffers must
# exist before global placement to join the band's region.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Left free, the placer put about half of row B's port buffers in the A-to-B
# channel, whose tracks the row B jogs and row A's window wires need. A region over
# the band's rows holds every buffer of a north pin there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_a_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $ltl::partition_master} {
        set row_a_top [expr {max($row_a_top, [[$inst getBBox] yMax])}]
    }
}
set region [odb::dbRegion_create $block pin_band]
odb::dbBox_create $region [$core xMin] $row_a_top [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region pin_band]

set held 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getBBox] yMax] < [[$block getDieArea] yMax]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $group addInst $inst
            set_dont_touch [get_cells [$inst getName]]
            incr held
        }
    }
}
if {$held < [llength [ltl::shared_north_ports]]} {
    error "port_buffers.tcl: only $held north port buffers found"
}
puts "port_buffers.tcl: $held north port buffers held in the pin band"
