R41 ``make signoff`` from a clean checkout of commit ed5af3a
============================================================

The machine that held R39 and R40 was replaced again, and both levels were rebuilt by one
``make signoff`` in a fresh clone of commit ed5af3a with an empty build tree (the clone
stood outside the project's usual place, so sign-off's lock check had no lock to compare
and reported N/A there; ``signoff lock`` passes in the project). From ed5af3a on, a
sign-off FAIL or a failed script is listed and the run goes on, so that the views and
every script run on a failing top; the target fails at the end if anything was listed.
The whole run took about four hours on this machine.

**Partition.** SIGNOFF PASS, 28 checks passed (levels N/A: the partition holds no
hardened block), setup +21.6 ps at SS and hold +5.8 ps at FF, port skew 30.0 ps, clock
slew 31.7 ps at TT, IR 0.235% (sign-off's power, 31.7 mW): the same figures as R36 and
R39, so the partition's flow repeats exactly.

**Top.** The flow reproduced R39's placement, tree (161 balance buffers, 8,832 hold
buffers) and route, and the ECO of commit 6cf3fe3 (port skew section off), so the top is
R40 built again: SIGNOFF FAIL, 24 passed; record failed (hold -36.2 ps against the
recorded -15.0 ps); macros, slack, clocks and electrical open under their pending rows.

==============================  ==========================================================
Figure (sign-off, top)          R41
==============================  ==========================================================
setup, SS, func                 met; output setup -39.4 ps on net_dout[7]
hold, SS / TT / FF, func        -36.2 ps (79, skid_q to l2_dout D) / -24.5 ps (106) /
                                -23.5 ps (149, g_check second_q to net_dout SI)
shift output setup, SS          -22.9 ps (u_bank3/scan_out[11] to scan_out[75])
capture setup, SS               -11.1 ps (scan_in[65] to u_bank3/scan_in[1])
port register skew              89.1 ps at SS (178 of 1,420 over), 81.6 ps at TT (113),
                                73.3 ps at FF (63); net_dout[67] latest
clock slew, TT                  130.0 ps on u_issue_arb.req_q[3], 36 of 10,871 pins over
slew over 0.2 ns                4 pins at SS (u_cg_bank3.u_icg/SE 0.305 ns), 1 at TT, FF
IR drop                         1.898%; power 141.8 mW
placed cells                    53,497
==============================  ==========================================================

**Project's scripts** (on R41's final databases, in the same run):

- stats-bank and stats-top pass: partition 0.62% SLVT, 65.1% utilization, 16 chains of
  333 to 334 flops; top 0.69% SLVT, 48.3% utilization, 16 chains of 678 to 679 flops, all
  64 partition chains straight to their pins; stats-bad fails on both bad inputs.
- clock-tree-bank: registers 255.2 to 357.8 ps at SS, port registers spread 27.8 ps.
  clock-tree-top: registers on clk 705.7 to 888.8 ps at SS (mean 776.9 ps), partition clk
  pins 428.6 to 511.7 ps. clock-tree-bad fails as it must.
- flat-timing fails in all three modes: func setup -54.3 ps (net_dout[7]) and hold -23.5
  ps (145 endpoints, net_dout SI); shift setup -199.5 ps on 8 endpoints inside u_bank0
  (entry_forward SI) and hold -1.4 ps; capture setup -54.7 ps and hold -23.5 ps.
  flat-timing-bad fails as it must.
- reset-xcheck and reset-xcheck-netlist pass; reset-xcheck-bad fails (682 findings).
- scan-flush-bank (16 chains) and scan-flush-top (80 chains) pass; both bad cases fail.
- mbist-netlist passes on all 38 macros; mbist-netlist-bad fails on a stuck buffer SRAM
  read bit and on a tied payload SRAM write bit.
- IR (own check at the specification's power): partition storm 0.223% VDD and 0.169%
  VSS, shift 0.089% and 0.114%, as in R39; top storm 1.629% and 1.418%, shift 0.758% and
  0.820%; the levels sum to at most 1.85% in the storm and 0.93% in shift (limit 2.4%).
- capture-netlist passes: every domain pulsed at edges 7 and 8 only, 126,552 register
  states compared over four patterns, none differs; capture-netlist-bad fails on both of
  its inputs.
- Two bad cases did not fail, and the run listed them as misses: clock-tree-bad (the
  report took the port registers' arrivals without asking for a clock, so constraints
  with no clock passed) and ir-bad (R41's partition grid, fed from one M6 strap in four,
  dropped 0.343% and 0.359%, under the 0.4% limit). Both were mended in commit 0addd64 and
  seen to fail on R41's databases (the thin grid now keeps one strap in six: 0.476% and
  0.502%).

The run ended with ``make signoff`` failing on its list: the top's sign-off, flat-timing,
clock-tree-bad and ir-bad.
