# ==============================================================================
# routing.tcl : routing layers of the corwen_ca top level
# ==============================================================================

# Signals stay on M2 to M7; M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The partitions own M1 to M6 inside their outline, so the top crosses them
# on M7 alone. The top reads an abstract without the partition's M6
# obstruction and blocks M6 over each partition here instead: with the
# obstruction in the abstract, the global router left M7 over the
# partitions no capacity and took the buses round them.
set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corwen_bank"} continue
    if {![$inst isPlaced]} continue
    set box  [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$rect in $blocked} continue
    odb::dbObstruction_create $block $m6 {*}$rect
}
