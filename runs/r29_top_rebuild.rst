R29 Top rebuilt against the partition's normalized abstract
===========================================================

The partition's SLVT swaps brought SLVTN and SLVTP layers into its abstract, and the
abstract writer's extent followed the partition's own wiring (85.99 um tall in R22,
86.10 um in R25). A top database placed against one abstract would then differ from the
next partition run's, which sign-off's macros check reports. The partition's views now
obstruct M1 to M6 over its core width and its full height and nothing else (commit
3311838), and the top was rebuilt from its synthesis of the frozen RTL against R25's
views written that way, with R23's flow and tree (commit 3311838).

Placement gave +49.9 ps of setup at SS (R23: +72.4 ps) with the partitions' arcs from
the views. After the tree, ``make clock-tree-top`` on the tree's database (placement
parasitics) gave the following arrivals.

=========================  =====================  =====================
Group                      SS (ps)                FF (ps)
=========================  =====================  =====================
registers on clk           663.7 to 925.0         355.1 to 489.9
partition clk pins         500.3 to 511.0         269.6 to 273.8
registers on ring_clk      177.1 to 182.2         91.7 to 94.5
=========================  =====================  =====================

The partitions' clk pins now lie within 11 ps of each other (R23: 62 ps), and with the
partition's own 281 ps of insertion (R28) their registers arrive near the top's mean of
806 ps. The top's own registers spread over 261 ps (R23: 166 ps). The tree stage's
repair took setup from -144.4 to -19.8 ps and hold from -135.1 to +14.0 ps at SS with
6,005 hold buffers.

Global route did not converge within its 30 extra iterations. The router then took the
non-default rule off the forward buffer's gated clock roots, one at a time, and ran
further rounds of 30. After seven rounds (2 hours 44 minutes) it had not converged and
was stopped, so R29 has no repair at global route, routing or sign-off. R23's global
route, on its own placement with the same flow, had converged after 18 extra iterations.
The partition's views that R29 read are R25's. R30's views differ from them in the M6
supply pins' ends (128.532 um against 128.52 um, from the M5 pitch), so the top must be
placed again against R30's views in any case.

A scratch detailed route of R23's database, taken to global route without repair, took
100 minutes for its first pass on four threads and ended it with 26,433 violations. It was
stopped, and the top's detailed route now runs on twelve threads (commit 4af5e2b).
