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

# The partitions' scan ports, as sign-off's modes time them, from global
# route on. cts.tcl sets ::flow_at_tree, and the tree's repair leaves them
# at the SDC's flow budgets: with the placement's estimate it read bank 0's
# scan inputs at the 500 ps window 23 to 41 ps short, could not meet them on
# the port wires alone, and left setup at -27.1 ps with 7,280 hold buffers
# (R48), where without them it reached +24.1 ps with 2,440 (R47). Global
# route's repair, with them, left setup at -3.8 ps after its second round
# (R47).
if {[info exists ::flow_at_tree] && $::flow_at_tree} {
    return
}

# The scan inputs, port to partition pin. The flow mode
# gives every scan input five cycles (corwen_ca.sdc), but the path from a
# scan input port to a partition's scan_in pin is timed in one cycle at
# 350 ps in capture and func, where a partition's view has no scan enable
# to tell the chain's input from data: scan_in[65] to u_bank3 missed that
# by 12.2 ps at sign-off (R46), unseen by the flow. Those paths take one
# cycle here.
set partition_scan_inputs [get_pins -quiet u_bank*/scan_in*]
if {[llength $partition_scan_inputs]} {
    set_multicycle_path 1 -setup -from [get_ports scan_in*] -to $partition_scan_inputs
    set_multicycle_path 0 -hold  -from [get_ports scan_in*] -to $partition_scan_inputs
}

# In shift, bank 3's chains launch on edge 9 of the stagger and their scan
# outputs are taken by shift_clk_top on edge 11, 1 ns later, with 500 ps
# outside: 500 ps for the path, against func's 650. The flow times those
# sixteen outputs at 500 ps, which covers both modes: scan_out[75] missed
# shift's window by 23.1 ps at sign-off (R46) while the flow's 350 ps
# passed it. Bank 0's chains are the mirror case: their scan inputs leave
# the tester on edge 1 and are taken on edge 3, with the same 500 ps (R41's
# flat timing, one corner a session: -0.8 ps on scan_in[21]). The same
# clock and reference replace the SDC's values.
set shift_reference [at_mean_arrival clk]
set bank0_scan_inputs {}
set bank3_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend bank0_scan_inputs  "scan_in\[[expr {16 + $chain}]\]"
    lappend bank3_scan_outputs "scan_out\[[expr {64 + $chain}]\]"
}
set_input_delay  {*}$shift_reference -max 500 [get_ports $bank0_scan_inputs]
set_output_delay {*}$shift_reference -max 500 [get_ports $bank3_scan_outputs]
