# ==============================================================================
# global_route_pre.tcl : routing layers and constraints before global route
# ==============================================================================

source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] constraints.tcl]

# The global router's own layer adjustments (grt_layers.tcl)
source [file join [file dirname [info script]] grt_layers.tcl]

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
