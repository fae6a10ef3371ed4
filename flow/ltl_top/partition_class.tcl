# Partitions and supply straps as the global router sees them

# The global router keeps only 4 of the 9 M7 tracks of a routing cell above a block
# whose M6 is obstructed, and none at all when M7 is the top of its range, although
# a wire that crosses a partition needs no via there.
# Every global_route call therefore sees the partitions as PAD-class masters, whose
# obstructions still block M1 to M6 and whose edge pins keep the router's macro-pin
# access. All other commands see the LEF's class, BLOCK.
# The same calls give the global router keep-outs on M7 beside the top's supply
# straps. The router takes from a routing cell only the width that a strap covers,
# five tracks for a pair of 0.16 um straps, but a wire beside a strap wider than
# 0.033 um needs 0.072 um of space, so no wire's centre may come within 0.088 um of
# either strap: about nine tracks a pair. Over a partition, where M7 is the only
# layer across, the router gave the cell that holds a pair up to three wires; the
# detailed router found them no track and left 82 violations there on the fourth
# route, each a wire across a whole partition. Each keep-out reaches 0.088 um
# beyond its strap, and the two of a pair overlap.
proc ltl_strap_keepouts {action} {
    set block [ord::get_db_block]
    if {$action eq "remove"} {
        foreach obstruction $::ltl_strap_keepout_list {
            odb::dbObstruction_destroy $obstruction
        }
        set ::ltl_strap_keepout_list {}
        return
    }
    if {[llength $::ltl_strap_keepout_list]} {
        return
    }
    set layer [[ord::get_db_tech] findLayer M7]
    set reach [ord::microns_to_dbu 0.088]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                lappend ::ltl_strap_keepout_list [odb::dbObstruction_create $block $layer \
                    [expr {[$box xMin] - $reach}] [$box yMin] \
                    [expr {[$box xMax] + $reach}] [$box yMax]]
            }
        }
    }
    if {![llength $::ltl_strap_keepout_list]} {
        error "partition_class.tcl: no M7 strap of VDD or VSS found"
    }
    puts "partition_class.tcl: [llength $::ltl_strap_keepout_list] M7 keep-outs beside the supply straps"
}
if {![info exists ::ltl_strap_keepout_list]} {
    set ::ltl_strap_keepout_list {}
}

proc ltl_partition_class {type} {
    [[ord::get_db] findMaster ltl_port] setType $type
    ltl_strap_keepouts [expr {$type eq "PAD" ? "add" : "remove"}]
}

if {[info commands ltl_block_global_route] eq ""} {
    rename global_route ltl_block_global_route
    proc global_route {args} {
        ltl_partition_class PAD
        catch {ltl_block_global_route {*}$args} result options
        ltl_partition_class BLOCK
        return -options $options $result
    }
}
