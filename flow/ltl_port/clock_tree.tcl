# ltl_port clock wires and gates, before the tree is built

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so
# the builder and every later estimate take M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The RTL's gate is ICGx1, which drives the root buffer of its 128-flop tree slowly,
# and the builder then delays every free branch to match. ICGx4 in LVT took 17 ps off
# the latest core_clk flop.
set db [ord::get_db]
set gate [$db findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate
        incr swapped
    }
}
puts "clock_tree.tcl: $swapped clock gates now [$gate getName]"
