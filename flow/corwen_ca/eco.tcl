# ============================================================================
# eco.tcl : swaps, resizes and buffers on the routed top
# ============================================================================

# Sourced by the fill stage (PRE_FILLCELL_TCL) on the routed database. The
# changes are found in a session of its own (eco_analysis.tcl), which
# extracts the routed database, and applied here to the database as routed:
#
# - threshold-voltage swaps, which keep every wire, since each ASAP7 cell has
#   one outline in every flavour;
# - copies of clock leaf drivers beside late port registers, fed from higher
#   in the same gate's tree, with those registers moved to them;
# - tie cells moved to their single load;
# - port and net drivers raised to a stronger buffer, and slew repeaters,
#   clock repeaters, clock delay buffers and hold buffers inserted, with only
#   these cells free to move in legalization; the nets whose pins changed
#   lose their wires and are routed again, and every other wire stays.
#
# The fill that routing was run with (fill.tcl) is taken out for
# legalization to find room, and this stage places it again.
#
# The rounds are listed in eco_rounds. A second round would extract the
# database as the first left it: in R41 (one round) the analysis read hold
# at SS met after its swaps and hold buffers, while sign-off found -36.2 ps
# on the u_l2_path l2_dout registers from skid_q, whose gate and registers
# the round had swapped to SLVT; the flow's constraints with sign-off's
# parasitics of the final database gave the same -36.2 ps. Two trials of a
# second round (R44, R45) stopped in its analysis's swap step ("empty
# command name", after STA-0361 on the net of scan_out[0], which the first
# round had buffered), and its reading of the first round's database
# (setup -82.0 ps, 232 port registers over) did not match sign-off's of
# the same changes in R41. One round runs until that is understood.
set scripts [file dirname [info script]]
set analysis [file join $scripts eco_analysis.tcl]
set block [ord::get_db_block]
set eco_rounds {1}
foreach ::eco_round $eco_rounds {
    if {$::eco_round > 1} {
        write_db $::env(RESULTS_DIR)/5_2_route_eco[expr {$::eco_round - 1}].odb
    }
    set ::env(ECO_ROUND) $::eco_round
    exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $analysis >@ stdout 2>@ stderr
    source [file join $scripts eco_apply.tcl]
}
