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
# Up to R46 the analysis read the SDC before its extraction, so that the
# port budgets' reference register was chosen on cell delays alone: on
# R41's routed database it then read hold at SS met where sign-off found
# -36.2 ps (skid_q to the l2_dout registers), and its reading of a first
# round's database did not match sign-off's. Two trials of a second round
# (R44, R45) stopped in its swap step ("empty command name" on the port
# scan_out[4], which eco_path_insts took for a cell). Both are mended: the
# analysis reads the SDC after the parasitics, and sees -36.5 ps there, and
# the swap step passes over ports.
#
# This stage runs round 1. Later rounds run each in a session of their own
# after the route stage (eco_round.tcl, TOP_ECO_ROUNDS in the Makefile),
# where their analysis extracts the wires that this round routed: in R49,
# round 1 alone left setup at -158.4 ps, the cost of its own clock repeater,
# which it had judged with no wire.
set scripts [file dirname [info script]]
set analysis [file join $scripts eco_analysis.tcl]
set ::eco_round 1
set ::env(ECO_ROUND) 1
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $analysis >@ stdout 2>@ stderr
source [file join $scripts eco_apply.tcl]
