R53 make signoff from a clean checkout of 4ab048f (stopped in the top's ECO)
============================================================================

``make -j5 signoff`` from a fresh clone of commit 4ab048f, with an empty build folder, on a
replaced machine whose cache held no earlier result. The run was stopped at the end of the
session, in the top's ECO (below); its build folder is kept in the machine's cache.

**Partition.** Rebuilt from the RTL to GDS in 30 minutes and signed off in 8 more: SIGNOFF
PASS, 29 checks passed, with R41's figures (setup +21.6 ps at SS, hold +5.8 ps at FF, IR
0.235%, 30,216 placed cells, utilisation 73.3% by sign-off's count, no router violation).
Its views were written, each corner in a session of its own.

**Top: placement and tree.** Synthesis and placement took 7 minutes, the tree 4. The
tree's balance read what R47's had read before repair (110 tree buffers moved to their
loads, ten gate moves, setup -193.4 ps and hold -137.1 ps at the slow corner), but it
balanced 1,454 port registers with 182 delay buffers where R47 balanced 1,452 with 178:
commit 4bd7449 made the port register list pass through buffers at no depth, for the
ECO's scan-end registers, and cts.tcl reads the same list (clock_procs.tcl). The repair
inserted 2,556 hold buffers (R47: 2,547), and from there the run is not R47's.

**Global route.** Before repair setup -794.7 ps, hold -401.2 ps and 945 slew violations
(R47: -961.7, -242.8, 952); after the second round setup -76.0 ps, hold -85.3 ps at the
fast corner and 33 slew violations (R47: -3.8 ps, +9.8 ps, 34). Read on 5_1_grt.odb in a
session of its own: the setup misses are u_bank0's scan inputs in their window
(u_bank0/scan_in[1], whose clock pin u_cg_bank0.u_icg drives with 180.6 ps of slew, so that
the partition's setup arc reads 46 ps), and the hold misses are u_l2_path.skid_bank_q[0]
and [1], behind the leaf net clkbuf_leaf_25_u_l2_path.skid_clk, which the global route
detoured: 398.3 ps of delay at the fast corner into 5 registers, the kind of net of R47's
clkbuf_leaf_60_top_clk_regs.

**Detailed route.** 1 h 39 min on 12 threads: 38,499 markers after the first pass, 19 after
the last (the ECO routes their nets again), 673,626 um of wire.

**ECO, round 1.** The analysis read setup -215.9 ps and hold -25.4 ps (fast) with 227 slew
violations. It gave 12 clock nets a repeater (the detoured skid_clk leaf among them, which
took its registers' clock earlier by the detour's delay), made 76 hold buffers plain on the paths
that then missed setup (skid_bank_q, skid_probe_q, skid_q), moved 2 port registers to
another leaf and delayed 3 gates and 139 early port registers (5 of 1,454 over 50 ps
after), swapped 411 cells to SLVT, resized 91 port drivers and inserted 385 buffers. It
then read setup -87.2 ps, hold +9.0 ps (fast) and 33 slew violations: the worst setup is
u_bank0's, whose launches leave 29.7 ps, so that its clock gate could not be delayed.
The route of the first try stopped with DRT-1231 on u_l2_path.net_dout[130]/D and the
second on bank_rst_q[2]/SE, each a pin that the round had not touched; make ran the round
a third time, as commit 3ab4fae provides. The access list of commit 4ab048f
(eco_access_seed.txt) held R50's and R51's two pins without their registers' suffix, and
the round found neither in its database; it did nothing and is withdrawn (commit c8730d0).

The third try routed with no violation. Round 2, in its own session, read setup -101.0 ps
and hold -16.9 ps (fast) with 6 slew violations on round 1's extracted route, and its
analysis ended at setup -52.3 ps, hold +7.8 ps (fast); its route was running when the
session ended.

What it decided: a clean checkout rebuilds and signs off the partition with R41's figures.
The top's tree now balances the scan-end registers too, and that changes the top from
the tree on: R52's route, on which slack met, is not what the committed flow builds, and
the committed flow's route carries a detoured clock leaf and a u_bank0 scan window that
round 1 leaves at -87.2 ps. The run's remaining stages (round 2's route, the GDS, sign-off,
views and scripts) had not run when the session ended.
