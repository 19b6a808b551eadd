# ============================================================================
# eco_round.tcl : a later round of the ECO on the routed and filled partition
# ============================================================================

# Run by make bank-route after the flow's route stage, one session for each
# round N > 1 (BANK_ECO_ROUNDS in the Makefile), with ECO_ROUND = N. Round 1
# runs inside the fill stage (eco.tcl); each later round reads what the
# round before left, 5_route_eco<N-1>.odb, which the Makefile copies from
# 5_route.odb, and writes 5_route.odb again.
#
# Round 1 judges the buffers that it inserts with no wire on their nets, and
# its route of the touched nets can take another path than the one before.
# In R55 its buffers mended every pin that its analysis found, and sign-off
# then found four others over the slew limit, each on a net that the round
# had routed again or beside one (worst 0.2233 ns at the input of a BUFx4
# that round 1 had put half way along net5629). A round of its own session
# extracts those wires.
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

# The fill that eco_apply.tcl took out for legalization goes back, as in
# the fill stage.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
