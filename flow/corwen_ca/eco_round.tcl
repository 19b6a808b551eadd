# ============================================================================
# eco_round.tcl : a later round of the ECO on the routed and filled top
# ============================================================================

# Run by make top-route after the flow's route stage, one session for each
# round N > 1 (TOP_ECO_ROUNDS in the Makefile), with ECO_ROUND = N. Round 1
# runs inside the fill stage (eco.tcl); each later round reads what the
# round before left, 5_route_eco<N-1>.odb, which the Makefile copies from
# 5_route.odb, and writes 5_route.odb again.
#
# A round of its own session sees the wires that the round before routed:
# its analysis (eco_analysis.tcl) extracts them, where round 1 had judged
# its new cells with no wire on their nets. In R49 the flow's extraction of
# the final database matched sign-off's slack to the femtosecond at SS and
# FF, while round 1 had read the hold at FF 19 ps better than sign-off
# found it and had not seen the setup that its clock repeater cost.
# A session of its own also frees the memory of round 1's detailed route
# (43 GB at its peak on twelve threads in R49).
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) < 2} {
    error "eco_round.tcl: ECO_ROUND must name a round after the first"
}
set ::eco_round $::env(ECO_ROUND)
set previous 5_route_eco[expr {$::eco_round - 1}].odb
if {![file exists $::env(RESULTS_DIR)/$previous]} {
    error "eco_round.tcl: no $::env(RESULTS_DIR)/$previous"
}
load_design $previous 5_route.sdc

set scripts [file dirname [info script]]
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    [file join $scripts eco_analysis.tcl] >@ stdout 2>@ stderr
source [file join $scripts eco_apply.tcl]

# The fill that eco_apply took out for legalization goes back, as in the
# fill stage.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
