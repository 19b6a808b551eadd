R46 Top ECO of the current commit: one round, tie move, port skew section off
=============================================================================

Fill stage run again on R41's routed database (``5_2_route.odb``, unchanged) with the ECO
as committed: the analysis takes arrivals by sign-off's measure and reports the port
registers over the limit, but its port skew section is off (R43); a tie cell whose single
load is slow moves to that load; hold buffers may go ahead of an output port's buffer; the
lists are written per round (``eco_r1_*.txt``) and one round runs (R44 and R45 stopped in
a second). Sign-off: ``signoff run signoff/corwen_ca.toml -j 14 --record``, with R41's
partition views; its figures are those in runs/signoff.csv for corwen_ca.

The analysis read 175 of 1,452 port registers over 50 ps (mean 727.3 ps at slow), setup
+3.8 ps and hold -4.4 ps (slow) before its swaps, as in R41. It swapped 306 cells to SLVT,
raised 10 drivers, moved the SE tie of u_cg_bank3.u_icg beside its gate and inserted 53
buffers at 47 places; the 121 touched nets were routed again with no violation.

**Sign-off: SIGNOFF OPEN, 24 checks passed**; everything that failed stands under the
rows of signoff/pending (macros, slack, clocks, electrical), which this commit brings to
R46's figures; record was not judged, since this run wrote the figures. The lock check
had no lock beside the trial's checkout (N/A); ``signoff lock`` passes in the project.

==========================  ==============================  ==============================
Figure (sign-off)           R41                             R46
==========================  ==============================  ==============================
output setup, SS            -39.4 ps (net_dout[7])          -39.4 ps (net_dout[7])
hold, SS / TT / FF          -36.2 / -24.5 / -23.5 ps        -36.1 / -24.1 / -23.5 ps
shift output setup          -22.9 ps (scan_out[75])         -23.1 ps (scan_out[75])
capture setup               -11.1 ps (scan_in[65])          -12.2 ps (scan_in[65])
port register skew, SS      89.1 ps, 178 of 1,420 over      89.2 ps, 179 of 1,420 over
clock slew, TT              130.0 ps, 36 pins over          130.1 ps, 36 pins over
slew over 0.2 ns            4 pins at SS, 1 at TT and FF    3 pins at SS (worst
                            (u_cg_bank3.u_icg/SE 0.305 ns)  place15927/A 0.206 ns), none
                                                            at TT or FF
==========================  ==============================  ==============================

What it decided: the tie move takes the SE slew off every corner. Slew at SS is left on
three pins within 6 ps of the limit, the input of a placement buffer and of two hold
buffers. Everything else is R41's, as the ECO is R41's otherwise; the timing classes stay
open with the causes in runs/burn_down.rst.
