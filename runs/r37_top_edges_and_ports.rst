R37 Top with straps off the partitions, port buffers at the spine edge and balanced port registers
===================================================================================================

R33's sign-off left eight classes open at the top. Five of them were traced to causes in
the floorplan, the placement and the clock tree, and fixed there before R37 was built from
R33's synthesis against R34's views (commits dac0551, b2db326):

- **Routing, DRC and the LVS short.** The core grid's M5 straps in the spine ended 0.1 um
  above the south partitions' pin edge (88.656 um, edge at 88.56 um), so a wire to any
  partition pin under a strap had to cross its end. That gave the 25 shorts to VDD, the
  spacing and end-of-line markers and the M5.AUX.3 markers. The core grid also laid M6
  over the partitions, where the partitions' abstract has no M6 obstruction at the top. Over
  the mirrored south copies these straps missed the partitions' own by a few nanometres,
  which gave M6.AUX.3 and M6.S.1. pdn_post.tcl now cuts M5 and M6 back to 1.2 um around
  each partition (81 straps, 79 vias).
- **LVS wells.** Sign-off's well check counts a tap only if its master is in the top's
  own database. The partition is tapped with TAPCELL_ASAP7_75t_L and the top used the
  platform's RVT tap, so all of the partitions' n-wells read as untied. Both levels now
  use the same tap.
- **Electrical.** A third of the port buffers stood up to 40 um inside the spine, beside
  their registers, and drove the partition crossing and the spine as one wire.
  port_buffers.tcl moves 1,339 port buffers to the spine edge under their pins before
  detailed placement and raises 645 output buffers to x4. Legalized wire length fell by 6%.
- **Port register skew.** All 288 net_dout registers (u_l2_path.u_cg_net_out) were
  clocked 95 ps before the mean, and two delay buffers on the enable of u_fwd_buffer.u_cg_in
  left its 282 input registers 55 ps late. After the tree, cts.tcl now delays each leaf
  driver whose port registers arrive more than 20 ps early, one buffer a pass. It also caps
  the enable delay of a gate that has port registers below it. The first build set the
  count from 25 ps a buffer in one pass. A buffer adds 30 to 40 ps there, so that build left
  263 port registers over 50 ps, and it was redone. The second build took 166 buffers in
  seven passes and left 3 of 1,406 over 50 ps in the flow's estimate. The tree's repair
  then inserted 4,406 hold buffers (R33: 10,377).
- **Shift output setup.** The flow mode gave the scan outputs five cycles. It now times
  them in one cycle at shift's 500 ps budget.

Global route converged with no overflow, at -109.3 ps of setup before repair. The repair
rounds inside the stage's session made it worse::

    Global route after repair round 1, slow: setup -640.6 ps, hold -101.6 ps
    Global route after repair round 2, slow: setup -779.9 ps, hold -27.2 ps
    [ERROR GRT-0116] Global routing finished with congestion.

The stage was run again without repair, and each round then ran in a session of its own
on its database (global_route_repair.tcl, now run by ``make top-grt``)::

    Global route after repair round 1: setup -14.0 ps, hold 11.0 ps (fast), 16.9 ps (slow), 81 slew violations
    Global route after repair round 2: setup 11.1 ps, hold 15.0 ps (fast), 16.9 ps (slow), 80 slew violations

The detailed router ended with no violation after 13 passes in 40 minutes on 12 threads
(R33: 53 after 30 passes in 72 minutes). Sign-off (``signoff run signoff/corwen_ca.toml
-j 12 --record``, with the partition's views and GDS of R36) ended SIGNOFF FAIL with 19
checks passed. Routing, DRC, LVS and levels failed only on their stale pending rows, under
which nothing failed any more. Those rows are removed.

==========================  ==============================  ==============================
Figure (sign-off)           R33                             R37
==========================  ==============================  ==============================
routing violations          53                              0
DRC markers (146 windows)   47                              0
LVS                         1,556 untied wells, 1 short     pass
setup, SS, func             -36.1 ps on 25 endpoints        -22.6 ps on 21 endpoints
output setup, SS            -37.0 ps on 3 ports             -31.2 ps on 1 port (scan_out[4])
shift output setup, SS      -55.7 ps on 2 ports             -39.8 ps on 1 port
hold, SS / FF               -21.8 ps / -13.9 ps             -2.2 ps on 1 endpoint / met
port register skew, SS      134.2 ps, 465 registers over    120.4 ps, 77 registers over
clock slew, TT              82.0 ps on 8 pins               122.5 ps on 10 pins
slew over 0.2 ns, SS        495 pins, worst 0.587 ns        213 pins, worst 0.286 ns
IR drop                     1.899%                          1.898%
placed cells, top           55,968                          52,347
==========================  ==============================  ==============================

Three of the new figures come from R37's own changes. Timed at 500 ps in the flow, the top
chain end of scan_out[4] missed func's 350 ps, so the flow now uses 350 ps (after this run).
The registers that still miss the port skew limit are the g_probe_bank[3] slot registers,
120 ps early, and probe_pop, 90 ps late. The flow's balance does not count them as port
registers, because it follows only buffers and inverters from a port. Among the slow pins
are the inputs of some of the balance's delay buffers. Crossings failed because the top's
chains now end on u_ring_node.capture_low_q rather than ring_out, so the entry now names
any ring-node register to scan_out. Exceptions failed because three exceptions had their
reason two lines away. Both were mended after the run and checked by ``signoff run
--only crossings,exceptions``.

The project's own checks on R37's routed top with R36's partition passed: design
statistics (0% SLVT, utilization 47.9%, 16 chains of 678 to 679 flops), the scan flush of
all 80 chains, the at-speed capture (125,995 register states over four patterns, none
differs), memory BIST of the 38 macros, and the four-state reset on the netlists. The static IR check gave 1.629% on VDD and 1.566% on VSS in
the storm workload and 0.790% and 0.841% in shift (``make ir-top-storm``, ``ir-top-shift``).
Flat timing (``make flat-timing``) failed: func and capture setup -50.0 ps at slow on 47
endpoints, shift setup -219.3 ps on 12 endpoints at u_bank0's chain inputs, with hold met
in all three modes. ``make top-views`` wrote the top's views from this run.
