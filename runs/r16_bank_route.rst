R16 Partition detailed route with tighter M2 and M3
===================================================

R14's detailed route left its violations in one place. The sixth pass's report
(5_route_drc.rpt) put 1,566 of its 1,739 within x = 30 to 70 um, y = 25 to 42 um,
where the pending table's comparators and the address fan-out sit below the middle tag
pairs, with up to 2.3 pins per um2 and a local cell density of 73 to 87%. Most were
end-of-line keep-out, spacing and shorts on M2 to M4. The global router, with 0.15 taken
off every layer, had used M2 and M3 at 51 to 52% and M5 at only 20%, so it had planned
more wires on the lower layers over the table than the detailed router could place
among the cells' pins.

The adjustments were set per layer from R12's clock-tree database, judged at global
route in three scratch runs: 0.40 on M2, 0.30 on M3, 0.20 on M4 and 0.10 on M5 and M6
(commit a13584d) ended with no overflow, as did 0.30 on M2 and M3 with 0.15 above, while
0.50 on M2 was still iterating on overflow after 16 extra iterations. Decap and filler
cells placed before the router made no difference to its first pass (19,056 violations
with them, 19,092 without), so they stay.

============================  =====================  =====================  ==============
Detailed route pass           R14 (0.15 everywhere)  R16 (0.40 to 0.10)     R16 minutes
============================  =====================  =====================  ==============
0                             26,418                 19,056                 25.8
1                             10,164                 5,256                  36.0
2                             9,425                  5,152                  34.5
3                             3,892                  987                    26.6
4                             2,530                  358                    15.6
5                             1,739                  177                    12.3
6                             stopped                120                    10.8
7                             not run                57                     9.2
8                             not run                39                     26.5
9                             not run                39                     24.4
10                            not run                18                     16.0
11                            not run                18                     7.5
============================  =====================  =====================  ==============

The passes ran on seven threads with up to 14 GB of memory. The last violations stay in
the pending table, at x = 23 to 64 um and y = 22 to 43 um. The report after pass 10
(5_route_drc.rpt-10.rpt) lists 18: M3 and M4 spacing and shorts between the power
straps (VDD, VSS) and the trees of the entries' gated address clocks
(``clknet_*_u_pending.g_entry[*].address_clk``), which run on M4 and up with double
spacing, two cut-spacing misses on V4, and one knot of two signal nets on M2 and M3.
The router was in its thirteenth pass when this record was written, so no routed
database of the partition exists yet. Global
route reported setup +10.0 ps at the slow corner after its repair (global-route
parasitics).

A scratch placement at a density of 0.60 in place of 0.66, with these adjustments, gave
the same timing after the tree (setup +14.8 ps, hold +27.9 ps slow and +14.8 ps fast,
2,976 hold buffers), but its global route was still removing overflow after 26 extra
iterations when it was stopped.

A second scratch run padded the pending table's 3,255 named cells (its flops and the
cells that kept the table's name) by one site on each side in detailed placement, with
the same adjustments. Its tree gave setup +15.9 ps and hold +28.3 ps (slow) and
+14.5 ps (fast) with 2,842 hold buffers, global route had no overflow, and the detailed
router's first pass ended with 17,938 violations in 26.0 minutes, against 19,056 in
25.8. That run was stopped after its first pass. Since the comparators that ABC built
keep no hierarchical name, the padding missed most of the table's logic.
