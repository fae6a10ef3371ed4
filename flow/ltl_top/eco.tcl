# ltl_top ECO, first step: names only, so the routing stays as it is

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# The clock scripts created each delay and tap buffer and its output net under one
# name. A SPEF name map can't tell them apart, so every such net lost its
# parasitics in extraction, and netlist readers refused the file.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "eco.tcl: $renamed nets renamed"

# The route's keep-outs at the partitions' edges (global_route.tcl) guided both
# routers and are no layout. The router's checker would read a wire's spacing to
# one as a violation, so they go.
set keepouts 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL"} {
        odb::dbObstruction_destroy $obstruction
        incr keepouts
    }
}
puts "eco.tcl: $keepouts routing keep-outs taken out"

write_db $::env(ECO_OUTPUT)
