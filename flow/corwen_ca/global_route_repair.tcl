# ==============================================================================
# global_route_repair.tcl : one repair round on the global route
# ==============================================================================

# Run by make top-grt in a session of its own for each round, on the stage's
# 5_1_grt.odb, which it replaces. Inside the stage's session, after its own
# global route, a first round took setup from -109 ps to -640 ps, a second
# to -780 ps, and a third ended in overflow (R37). In sessions of their
# own the same rounds gave -14 ps and then +11 ps.
#
# Each round repairs on the global route's parasitics and the flow's
# margins, legalizes the new and resized cells with every other cell
# locked, so that only the repaired nets need routing again, and routes
# them incrementally.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# The SDC chooses the port budgets' reference register, the one nearest the
# mean clock arrival, when it is read, so the global route's parasitics are
# estimated first. Read before them, with the placement's estimate of the
# loaded database, it chose u_l2_path.skid_q[129] in R42, whose leaf net
# has 310 ps of wire on the global route, and every port budget moved 300 ps
# (setup -725 ps). The parasitics are estimated again after the SDC's loads.
set scripts [file dirname [info script]]
source [file join $scripts routing.tcl]
source [file join $scripts grt_layers.tcl]
estimate_parasitics -global_routing
source [file join $scripts constraints.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Port budgets' reference registers: [array get ::clock_arrival::chosen]"

set round $::env(GRT_REPAIR_ROUND)
set setup [sta::worst_slack -corner slow -max]
set hold  [sta::worst_slack -corner fast -min]
set slews [sta::max_slew_violation_count]
puts [format "Global route before repair round %s: setup %.1f ps, hold %.1f ps, %d slew violations" \
    $round $setup $hold $slews]
if {$setup >= 0 && $hold >= 0 && $slews == 0} {
    puts "Repair round $round: nothing to repair"
    exit
}

# Cells before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design_helper
repair_timing_helper -max_buffer_percent 40

# Legalization around the locked rest
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr changed
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "Repair round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed resized, [llength $locked] locked for legalization"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$round.rpt
estimate_parasitics -global_routing
puts [format "Global route after repair round %s: setup %.1f ps, hold %.1f ps (fast), %.1f ps (slow), %d slew violations" \
    $round [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min] [sta::max_slew_violation_count]]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
