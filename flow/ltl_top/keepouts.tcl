# The route's keep-outs at the partitions' edges (global_route.tcl) guide both
# routers and are no layout. The router's checker would read a wire's spacing to
# one as a violation, so the final database drops them.
proc ltl_drop_keepouts {block} {
    set count 0
    foreach obstruction [$block getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] ne "NULL"} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "keepouts.tcl: $count routing keep-outs taken out"
}
