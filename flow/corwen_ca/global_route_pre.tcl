# ==============================================================================
# global_route_pre.tcl : routing layers and constraints before global route
# ==============================================================================

source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] constraints.tcl]

# Run R29's global route did not converge: after seven rounds of 30 extra
# iterations, 107 grid cells were still one track over, all of them on the
# horizontal layers, in the spine beside the east buffer SRAM's pin edge
# (x 150 to 160 um) and above the west one (y 150 to 170 um). The placer
# keeps reading routing.tcl's 0.25 on every layer; global route alone takes
# less from the upper layers, whose wide pitch leaves the detailed router
# room (M4 0.20, M5 to M7 0.15), so that the horizontal layers M4 and M6
# gain capacity where the spine's east-west traffic passes the SRAMs.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15

# The tree builder gives its nets a non-default rule of double spacing, also
# below the 328 functional clock gates of the units, whose trees are one or
# two levels of a dozen registers. 656 of the 704 nets with the rule lie
# below those gates, 592 of them in the forward buffer between the two
# SRAMs, where the congestion is; in R29 and R33 the global router took the
# rule off one of them per round of extra iterations (GRT-0273) without
# converging. The rule stays on the trunk from clk through the domain gates
# and on the domain trees (nets without a unit's name), and comes off the
# nets below the units' gates.
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {![string match {*u_*} [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr released
}
puts "Non-default rule taken off $released clock nets below the units' clock gates"
