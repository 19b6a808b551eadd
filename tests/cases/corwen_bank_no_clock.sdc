# ============================================================================
# corwen_bank_no_clock.sdc : constraints with no clock, for clock_tree.tcl
# ============================================================================

# No register is reached by a clock, so the clock tree report must fail.
set_load 5 [all_outputs]
