R18 Partition routed with bounded passes and an ECO stage
=========================================================

R16's detailed route had written no database after four hours. The router's passes are
now bounded (DETAILED_ROUTE_END_ITERATION = 16 in the partition's config.mk, commit
3eb682f), so that a database is always written, and the fill stage runs
flow/common/eco_route.tcl first: it reads the router's report, unroutes the signal nets
of each remaining violation and routes them again from their global-route guides, for up
to three rounds. The script was tried in a scratch session on a small routed design, with
a report naming three nets: it unrouted them, the router's ECO run ended with none, and
the design was fully routed. On a report with a line that it can't read it stops.

The run started from R16's global-route database (same committed settings) on eight
threads, with the top's detailed route on six beside it. Its counts equal R16's, pass for
pass, up to the twelfth, so the thread count changed only the times:

============  ===========  ===========  ==========================
Pass          Violations   Minutes      Kind (the router's name)
============  ===========  ===========  ==========================
0             19,056       19.8         optimization
1             5,256        31.8         optimization
2             5,152        28.1         optimization
3             987          21.0         optimization
4             358          13.4         optimization
5             177          9.9          optimization
6             120          8.6          optimization
7             57           7.9          optimization
8             39           23.5         guides tiles
9             39           17.2         guides tiles
10            18           12.0         guides tiles
11            18           6.8          guides tiles
12            2            59.4         stubborn tiles
13            2            1.3          guides tiles
14            2            11.5         stubborn tiles
15            2            1.4          guides tiles
============  ===========  ===========  ==========================

A seventeenth pass (16, stubborn tiles) also ran, since the router counts the bound
from zero and checks it after a pass: 2 violations, 11.7 minutes. The run took 4 h 48 min
on eight threads (peak 15.5 GB) and wrote the routed database with two violations, both
where R16 had left its last ones: VDD on M4 (the landing pads of the M2-to-M5 strap vias)
against the trees of the gated address clocks of entries 6 (spacing) and 13 (short).

The ECO stage then unrouted those two clock nets and ran the router again. Its first pass
went through every tile of the partition, not only the two nets' (281 violations at 30%
of that pass, 7 GB), so it was stopped, and the stage is off (ECO_ROUTE_ROUNDS = 0,
commit b6edc2f): the fill stage now reports what the router left. Finishing took two
minutes, and the GDS (build/corwen_bank/results/6_final.gds) is the partition's first.
Its routed picture was drawn from 6_final.def by flow/corwen_bank/layout_image.py;
runs/corwen_bank_routed.png now shows R20's.

The first full ``signoff run signoff/corwen_bank.toml -j 8 --record`` on it took 11
minutes. Its figures are in runs/signoff.csv, which that run wrote:

============  ===================================================================
Check         Result (run R18, flow at commit b6edc2f)
============  ===================================================================
passed        lock, design, bench (15), coverage (3), mutants (2), gatesim (24 of
              24 on the final netlist), size, equiv, crossings, placement, macros,
              grid, corners, clocks (15), sdc (29), constrained (26), exceptions
structure     rsp_data[7:5] constant and csr_wdata[31:3] unread, as the interface
              gives them; listed under [[allow]] (commit 8408a0f), after which the
              check passes on the same netlist (7 of 7, a run of structure alone)
rtl           593 of 5,592 registers' next states and 64 of 504 SRAM inputs differ;
              404 registers unmatched, 317 only in the RTL (u_pending.stage_valid,
              stage1_entry), 2 only in the netlist (u_pending.freed). The pending
              table and the snoop pipeline each keep the same step pipeline
              (``stage_valid <= {stage_valid[0], step_valid}`` in both), and the
              synthesized netlist has only u_snoop.stage_valid: synthesis merged
              the copies. A scratch synthesis with -nofsm kept the same registers
routing, drc  the router's two violations: M4.S.1 at (28.57, 38.05) um, M4.AUX.3 at
              (44.72, 41.86) um
lvs           the short, VDD to clknet_0_u_pending.g_entry[13].address_clk
power, ir     error: the timer found no instance scan_out_buffer\[0\]:A in the
              extracted SPEF (STA-1648). The scan script made those buffers and nets
              with unescaped brackets; renamed without brackets (commit 119cd38)
parasitics    64 of 29,252 loaded nets partial, those at the scan port buffers
slack         setup -2.3 ps at SS (u_snoop.tag_write_word[19] to
              u_snoop.resolve_way_upgrade, 1 endpoint); hold -12.6 / -13.7 / -11.8 ps
              at SS / TT / FF from scan_in[12] to its chain's first SI (4 to 5
              endpoints), in every mode
electrical    267 pins over the SDC's 0.2 ns slew at SS (worst 0.289 ns at
              u_pending.g_entry[45].u_address_gate.u_icg/ENA), 10 at TT, 7 at FF
============  ===================================================================

Each miss stands in signoff/pending. Other figures: 4,462 um2 of cells, wire 285,521 um,
34,327 timed endpoints, 24,136 synthesized cells.

The project's own checks on the same database: ``make stats-bank`` passed (SLVT 0%,
utilization 63.5% of the core less macros and halos, 16 chains of 332 to 333 flops, all
5,322 registers in chains), ``make scan-flush-bank`` passed (all 16 chains flushed in
gate-level simulation of the final netlist), and ``make clock-tree-bank`` with the
sign-off parasitics gave registers at 275.5 ps mean (239.1 to 350.1 ps) at the slow
corner and 159.2 ps (136.5 to 229.1 ps) at the fast one. ``make ir-bank-storm ir-bank-shift`` (the routed
database with the flow's own extraction, gate-level activity of the final netlist, fed at
the partition's M6 pins) gave 0.266% on VDD and 0.272% on VSS in the storm and 0.190% and
0.180% in shift, against the partition's 0.4%. ``make bank-views`` wrote the
hand-off views (LEF, Liberty at SS, TT and FF each in a session of its own, netlist,
GDS, SPEF and SDC) under build/corwen_bank/views.

The top's detailed route ran beside it on six threads from R15's global route, bounded at
six passes: 26,757 violations after pass 0 (about 60 minutes), 5,780 after pass 1 (about
64), and 2,257 at 70% of pass 2, when it was stopped to give its threads to R19.
