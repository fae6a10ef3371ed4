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

# Without the ECO's own route the keep-outs go here, since its route needs them.
if {$::env(ECO_DROP_KEEPOUTS)} {
    source $::env(LTL_ROOT)/flow/ltl_top/keepouts.tcl
    ltl_drop_keepouts $block
}

write_db $::env(ECO_OUTPUT)
