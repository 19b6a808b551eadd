# ============================================================================
# corwen_bank_late_clock.sdc : bank constraints that no path can meet
# ============================================================================

# The bank's own constraints with 1.5 ns of setup uncertainty on a 1 ns
# clock, so every register path fails setup. Flat timing must fail on it.
source constraints/corwen_bank.sdc

set_clock_uncertainty -setup 1500 [all_clocks]
