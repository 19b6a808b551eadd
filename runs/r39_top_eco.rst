R39 Both levels rebuilt from synthesis, and the top's first ECO on the routed database
======================================================================================

The machine that held R36's partition and R38's top was replaced, so both levels were
built again from the committed sources (commit bb8f791 for the partition; commit e57e5b4
for the top, which adds the ECO stage and loads SLVT for it).

**Partition.** ``make signoff-bank`` rebuilt corwen_bank to GDS in about 40 minutes up to
the router and gave SIGNOFF PASS with 29 checks passed (setup +21.6 ps at SS, hold +5.8 ps at FF, as in
R36), then wrote its views. On that
database: ``make stats-bank`` passed (0.62% SLVT, 65.1% utilization, 16 chains of 333 to
334 flops), ``make scan-flush-bank`` passed on all 16 chains and
``scan-flush-bank-bad`` failed on its cut chain as it must, and ``make ir-bank-storm``
and ``ir-bank-shift`` passed at 0.223% (VDD) and 0.169% (VSS) in the storm and 0.089% and
0.114% in shift, the same figures as R36. ``make clock-tree-bank`` counted 3,704 hold
buffers, 2,285 of them on scan hops.

**Top up to routing.** Synthesis gave 35,541 cells. Placement and the tree were new (R38
had reused R37's placement, whose synthesis was R33's). The tree's balance put 161 delay
buffers on 175 port register leaves (1,452 port registers), and its repair inserted 8,832
hold buffers, against R38's 3,241 on R37's placement: 3,054 at scan inputs (SI), 601 at
SRAM data inputs (531 of them at u_fwd_buffer.u_ram_a), 736 at register D pins and the
rest at logic inputs ahead of registers. Why this placement needs so many more was not
traced. Global route converged with no overflow; its repair rounds took setup from -124.0
to -4.0 ps with hold met at the flow's margin and 69 slew violations. The detailed router
ended with no violation after 8 passes in 37 minutes on 12 threads.

**ECO** (fill stage, flow/corwen_ca/eco.tcl). The analysis session's own extraction read
setup +3.8 ps, hold -4.4 ps (slow) and -2.0 ps (fast) and 219 slew violations. It swapped
308 cells to SLVT (9 clock leaf buffers, 151 cells on late paths in two rounds, 148 drivers
of slow pins), moved 61 late port registers' clock pins to another leaf of their gate,
raised 10 drivers two sizes, and inserted 325 buffers at 234 places: slew and clock
repeaters, 172 delay buffers on early port registers' clock pins and 57 hold chains. The
457 touched nets were routed again with no violation. The first fill-stage run had
stopped on a load pin whose name holds escaped brackets, which get_pins does not take in
a list; eco.tcl now takes them one at a time.

Sign-off (``signoff run signoff/corwen_ca.toml -j 14 --out build/signoff/full_ca``, with
this rebuild's partition views) ended SIGNOFF FAIL with 25 checks passed. Record failed
only because hold differs from R38's recorded figure; macros, slack, clocks and
electrical were open under their pending rows. IR was 1.898%.

==========================  ==============================  ==============================
Figure (sign-off)           R38 (no ECO)                    R39 (ECO)
==========================  ==============================  ==============================
setup, SS, func             -44.6 ps on 12 endpoints        +15.6 ps
output setup, SS, func      met                             -46.8 ps on 2 (net_dout[7])
shift output setup, SS      -19.9 ps on 2 ports             -18.1 ps on 1 port
capture setup, SS           -13.7 ps (scan_in to u_bank0)   -15.9 ps on 3 (scan_in[65])
hold, SS, func              -3.5 ps on 1                    -43.5 ps on 70 (l2_din inputs)
hold, FF, func              -15.0 ps on 15                  -58.1 ps on 171 (net_dout SI)
port register skew, SS      106.9 ps, 12 of 1,422 over      95.7 ps, 256 of 1,420 over
clock slew, TT              100.8 ps on 6 pins              88.4 ps on 35 pins
slew over 0.2 ns, SS        190 pins                        13 pins (u_cg_bank3 SE 0.306)
fanout                      met                             50 on one leaf (limit 32)
IR drop                     1.898%                          1.898%
==========================  ==============================  ==============================

The swaps, stronger drivers and repeaters did what they were for: func setup is met and
the slow pins fell from 190 to 13. The port skew part did harm. Its mean of the port
registers' arrivals, from the flow's extraction, was 806.5 ps at the slow corner, against
sign-off's 726.2 ps, so the registers that it judged early or late were not the ones that
sign-off does. Its clock pin moves gave one leaf buffer 50 loads, and the delayed clocks
of the u_l2_path input and net_dout registers made the new hold misses from the l2_din
inputs and on the net_dout scan links. How much of the port skew was already there before
the ECO was not measured in this run. The fill stage run again on R39's routed database
with the port skew section off (commit 6cf3fe3) still had 178 of 1,420 port registers
over at SS (89.1 ps) at sign-off, so most of it came with the new placement and tree. The port skew section is off
from commit 6cf3fe3. Hold from input ports is left to their external budget by the
analysis, so the l2_din misses were not repaired. The project's own checks were not run on
R39's top.
