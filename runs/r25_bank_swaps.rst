R25 Partition with threshold-voltage swaps on the routed database
==================================================================

R22 missed setup on one clock-gate enable (-54.2 ps), clock slew on 11 pins and slew on
49 pins, all on wires that detailed routing took round the pending table. A scratch
analysis of R22's routed database with its own sign-off parasitics
(``signoff run ... --out build/signoff/full_bank``) read the same figures as sign-off
(-54.2 ps, 0.2666 ns at ``_22999_/A``) and then swapped cells to their SLVT flavour,
which has the same layout, so that no wire changes.

=============================================  =========  ===========  ============
Swap (scratch, R22's database, SS parasitics)  Setup ps   Slew pins    Hold FF ps
=============================================  =========  ===========  ============
none                                           -54.2      49           +3.1
cells of paths within 10 ps to SLVT (24)       +13.1      n/a          +3.1
and drivers of slow pins to SLVT (35 in all)   +13.1      16           +3.1
=============================================  =========  ===========  ============

The leaf clock net of pending entry 39 kept its 74.5 ps at TT when its BUFx12 driver was
swapped (74.3 ps), so that slew is the wire's, and the leaf clusters are held within
20 um instead, which had met it in R24.

The flow (commit f51b699) loads SLVT, keeps it from synthesis and repair by the
don't-use list, and in the fill stage (flow/corwen_bank/eco.tcl) extracts the routed
database with the platform's rules and swaps. The run came out as follows.

::

    ECO before swaps: setup -36.2 ps (slow), hold 30.9 ps (slow), 10.0 ps (fast), 45 slew violations
    ECO setup round 1: 63 paths within 15.0 ps, 254 cells to SLVT
    ECO setup round 2: 1 paths within 15.0 ps, 11 cells to SLVT
    ECO slew: 34 pins over 0.19 ns, 27 drivers to SLVT
    ECO after swaps: setup 16.4 ps (slow), hold 29.0 ps (slow), 9.1 ps (fast), 4 slew violations

Global route converged after 10 extra iterations (R22: 23), and detailed routing ended
with no violation. Sign-off (``signoff run signoff/corwen_bank.toml -j 8 --record``)
agreed with the stage on timing to the tenth of a picosecond: setup +16.4 ps at SS, hold
+9.1 ps at FF, and slack and clocks passed. It failed on the following.

=========================  ==========================================================
Check                      Finding
=========================  ==========================================================
electrical                 4 pins over 0.2 ns at SS, worst 0.345 ns at ``_39321_/B2``;
                           the port register ``alloc_addr_q[10]`` drives a net that
                           detailed routing took 0.32 ns long
ir                         VSS 0.416% (limit 0.4%), 2.91 mV at ``clkbuf_sram_8``,
                           with drops of 2.9 mV all over the partition
routing, drc               6,945 Min_Area and 5,872 Corner_Spacing markers: the
                           stage's extract_parasitics had dropped the routed wires'
                           patches, and the database was written after it
lvs                        282 SLVT cells not in the GDS: the build's KLayout
                           technology file predated SLVT and was not rewritten
=========================  ==========================================================

The fixes went into the next partition run (commit 3311838). The extraction
and the choice of swaps run in a session of their own (eco_analysis.tcl), and only the
swaps are applied to the routed database. The drop is the rails' between M5 pairs, since
it is the same over the whole partition and not at one macro, so the M5 pairs stand
2.7 um apart instead of 5.4 um. The KLayout technology file is written afresh by a clean
build. The 4 slow pins are not met by swaps, because the wire dominates their slew.
