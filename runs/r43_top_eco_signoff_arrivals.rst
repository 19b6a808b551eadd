R43 Top ECO with sign-off's arrivals: leaf driver copies for late port registers
================================================================================

Fill stage run again on R41's routed database (``5_2_route.odb``, unchanged), with the
ECO's port skew section rewritten to take the registers' arrivals as sign-off does
(midway between early and late, against the mean of all registers of clk, at the slow and
the fast corner, from clock_procs.tcl's signoff_arrivals), and with two other changes:
a tie cell whose only load is over the slew limit moves to its load (the SE tie of
u_cg_bank3.u_icg, left behind when sram_clocks.tcl moves the partition clock gates), and
hold buffers may go ahead of an output port's buffer. Sign-off: ``signoff run
signoff/corwen_ca.toml -j 8``, with R41's partition views.

**What the analysis saw.** Its extraction put 175 of 1,452 port registers over 50 ps at
the mean of 727.3 ps (slow), against sign-off's 178 of 1,420 at 725.1 ps: with sign-off's
measure the flow's own extraction agrees with sign-off's. For each leaf with late port
registers it made a copy of the leaf driver beside them, fed from the net one or two
buffers higher below the same gate, and kept the level that its timer put nearest the
mean (51 copies; a first try that took the highest level put u_l2_path.out_clk's
registers 51 ps early and was changed). It delayed 22 early registers with two buffers
each. The copies' new nets had no extracted wire.

**Sign-off: SIGNOFF FAIL, 24 passed** (record failed; macros, slack, clocks, electrical
open).

==========================  ==============================  ==============================
Figure (sign-off)           R41 (ECO, skew section off)     R43 (copies and delays)
==========================  ==============================  ==============================
port register skew, SS      89.1 ps, 178 of 1,420 over      114.7 ps, 396 over
                                                            (din_data_q[259] +115 ps)
port register skew, TT, FF  81.6 ps (113), 73.3 ps (63)     93.6 ps (160), 80.7 ps (59)
output setup, SS            -39.4 ps (net_dout[7])          -6.3 ps (scan_out[0])
hold, SS, func              -36.2 ps on 79                  -63.9 ps on 150 (l2_din
                                                            inputs to din_data_q)
shift output setup          -22.9 ps (scan_out[75])         -20.5 ps (scan_out[75])
capture setup               -11.1 ps (scan_in[65])          -14.4 ps (scan_in[65])
clock slew, TT              130.0 ps, 36 pins over          130.4 ps, 16 pins over
slew over 0.2 ns, SS        4 pins (u_cg_bank3 SE 0.305)    7 pins (worst 0.207 ns; the
                                                            SE tie is met)
==========================  ==============================  ==============================

What it decided: the tie move mends the SE slew at its cause's leftover, and output
setup on net_dout[7] comes back when its registers are earlier. The copies made the skew
worse: fed from the net above the leaf, each copy's input wire runs back to that net's
driver across the gate's branch, and that wire, absent from the analysis, made the
u_l2_path.din_data_q registers 115 ps late and their l2_din inputs miss hold. A second
analysis of the changed database (a trial of the two-round ECO with the copies still on,
R44) read 442 port registers over and hold at -103.6 ps (slow), which confirms the
cause; that trial then stopped in the analysis's swap step on a cell with no database
instance (eco_swaps.tcl now skips such a cell) and was not taken further. The section is
off in the committed flow (``set eco_port_skew 0``) and stays for a version that gives
the new wires an estimate before it judges them.
