# ==============================================================================
# global_route_post.tcl : repair at global route, legalized around fixed cells
# ==============================================================================

# In R33 the stock stage's repair after global route (163 buffers for slew,
# 109 cells resized for setup, about 1,700 hold buffers) was legalized by a
# detailed placement that moved cells all over the spine (9,460 um in all),
# and its incremental global route, with every moved cell's nets to route
# again, gave up after 97 minutes (GRT-0232). A full global route after the
# repair converged, but its new detours undid the repair (setup -293 ps,
# 934 slew violations at SS).
#
# The flow therefore skips the stock repair (SKIP_INCREMENTAL_REPAIR) and
# repairs here on the same parasitics and margins, with every cell that was
# placed before the repair locked while the new and resized ones are
# legalized, so that the incremental global route has only the repaired
# nets to route.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts "Global route before repair, $corner: setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
}

# Each round repairs, legalizes the new and resized cells around the locked
# rest, and routes the repaired nets again. In R33's scratch run a single
# round left setup at -208.7 ps and 373 slew violations: with the rest
# locked, legalization took new buffers up to 16 um from where repair had
# put them. Later rounds repair what that left.
proc global_route_repair_round {round} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design_helper
    repair_timing_helper -max_buffer_percent 40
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
    puts "Repair at global route, round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed resized, [llength $locked] locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        puts "Global route after repair round $round, $corner: setup [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold [format %.1f [sta::worst_slack -corner $corner -min]] ps"
    }
    puts "Slew violations after repair round $round: [sta::max_slew_violation_count]"
}

for {set round 1} {$round <= 3} {incr round} {
    global_route_repair_round $round
    if {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner fast -min] >= 0 && [sta::max_slew_violation_count] == 0} {
        break
    }
}
write_guides $::env(RESULTS_DIR)/route.guide
