# ==============================================================================
# constraints.tcl : the flow's constraints on the built tree
# ==============================================================================

# Read after the tree and again before global route. write_sdc leaves out
# the flow mode's multicycle paths to the scan links, so the stages after
# the tree would time those links at 1 ns again from the written SDC.
set ::clock_tree_built 1
source $::env(TOP_SDC)
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# A chain may start on a ring-domain flop. With both clocks on it in the
# flow, its scan input met the ring crossing's one-cycle bound as well as
# its hold against the top's clock, and repair could meet neither (setup
# -220 ps, hold -100 ps). Sign-off holds scan_in at 0 in func, where
# ring_clk runs, so the flow times the scan inputs against clk alone, as
# it does the ring ports.
set_false_path -from [get_ports scan_in*] -to [get_clocks ring_clk]
