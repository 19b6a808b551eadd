R24 Partition with wider margins and smaller leaf clusters (failed)
===================================================================

R24 tried to meet R22's three sign-off misses at their causes in the flow (commit
f570bb0): slew repaired to 60% of the 0.2 ns limit (SLEW_MARGIN 40), 40 ps of setup
margin at the tree and at global route, and leaf clock clusters of at most 20 um
(``-sink_clustering_max_diameter 20``). It was built from R22's synthesis through
routing and checked by a sign-off run (``--out build/signoff/bank_r24a``), stopped after
its timing, layout and clock checks.

The tree came out tighter at the tree stage, as ``make clock-tree-bank`` on its database showed: register
arrivals 261.0 to 333.6 ps at SS (R22: 246.1 to 327.1 ps), port registers within 22.6
ps at SS and 13.6 ps at FF, and a mean lead of 1.7 ps on the 1,587 timed scan links
(R22: 5.5 ps). The hold buffers were 2,959 against R22's 2,915: they serve the scan
links (1,999) and the inputs timed from 0 ps outside (466), which need them whatever
the tree.

Global route converged after 24 extra iterations. The extra buffers made detailed
routing harder: 19,216 violations after its first pass (R22: 15,814), and 3 left after
pass 10, where the flow's bound then stood. Sign-off on that database gave the
following, so R24 was dropped and R22's settings restored (commit 17f446e), with the
detailed route now bounded at pass 20.

=====================  ============================  ===================================
Check                  R22                           R24
=====================  ============================  ===================================
clocks                 74.5 ps at TT, 11 pins        passes
electrical (slew, SS)  49 pins, worst 0.267 ns       51 pins, worst 0.405 ns
slack, setup (SS)      -54.2 ps, 1 endpoint          -33.1 ps, 4 endpoints
slack, hold (FF)       +3.1 ps                       -11.1 ps, 1 scan link
lvs                    passes                        2 shorts at the route's violations
=====================  ============================  ===================================

R22's misses and R24's have one cause: detailed routing takes nets round the pending
table, where global route converged only with its capacities raised, and the flow's
estimates do not see those detours. The next step is to lower the routing demand in the
pending table itself (the placement of its comparators, or the spacing of the tag row)
rather than the margins.
