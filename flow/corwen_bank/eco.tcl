# ============================================================================
# eco.tcl : threshold-voltage swaps on the routed partition
# ============================================================================

# Sourced by the fill stage (PRE_FILLCELL_TCL) on the routed database. Each
# ASAP7 cell has the same layout in every threshold flavour, so a swap keeps
# every wire. The flow synthesizes and repairs without SLVT cells, and this
# stage uses them only on what its own extraction of the routed database
# still finds late or slow. In run R22 detailed routing took nets round the
# pending table, and sign-off found a clock gate enable 54 ps late and 49
# pins over 0.2 ns of slew that the global route estimate had met.

# The swaps are found in a session of its own (eco_analysis.tcl), which
# extracts the routed database, and applied here to the database as routed.
#
# This is round 1. A later round runs in a session of its own after the
# route stage (eco_round.tcl, BANK_ECO_ROUNDS in the Makefile), whose
# analysis extracts the wires that this round routed.
set ::eco_round 1
set ::env(ECO_ROUND) 1
set analysis [file join [file dirname [info script]] eco_analysis.tcl]
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $analysis >@ stdout 2>@ stderr
source [file join [file dirname [info script]] eco_apply.tcl]

