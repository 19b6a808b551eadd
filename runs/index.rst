======================
Corwen-CA Run Records
======================

.. sectnum::

Run table
=========

Each run that decided something is listed in the following table. Timing is at the
slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% OCV and 30 ps setup
uncertainty, from the flow's own timer with placement parasitics unless the stage says
otherwise. Hold is at the fast corner. Commits are those of the sources the run used.

+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| Run | Level      | Stage reached        | WNS ps  | TNS ps   | Hold ps   | Overflow | DRC | Area               | Commit |
+=====+============+======================+=========+==========+===========+==========+=====+====================+========+
| R01 | corwen_bank| synthesis, 48 entries| n/a     | n/a      | n/a       | n/a      | n/a | 21,648 cells       | d4a1c15|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R02 | corwen_bank| placement            | -289    | -29,000  | n/a       | n/a      | n/a | first full RTL     | d4a1c15|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R03 | corwen_bank| placement            | +131.1  | 0        | +1.9 (1)  | n/a      | n/a | 54.6% utilisation  | 3c0b274|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R04 | corwen_bank| clock tree           | +30.2   | 0        | +11.6     | n/a      | n/a | 54.6% at placement | 3c0b274|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R05 | corwen_ca  | placement (2)        | -266.5  | -7,127   | n/a       | n/a      | n/a | 32,982 cells       | da4959f|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R06 | corwen_ca  | grid only (IR est.)  | n/a     | n/a      | n/a       | n/a      | n/a | drop 1.14% (3)     | da4959f|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R09 | corwen_ca  | placement (4)        | -15.7   | -15.7    | -7.3 (1)  | n/a      | n/a | 35,455 cells       | 65ab7ab|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R10 | corwen_bank| global route (5)     | +15.0   | 0        | +15.0     | 0        | n/a | 62.4% utilisation  | 0cc64c9|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R11 | corwen_ca  | placement            | n/a     | n/a      | n/a       | n/a      | n/a | 6,790 um2, 38%     | e9c34d1|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R12 | corwen_bank| global route (5)     | +11.3   | 0        | +14.9     | 0        | n/a | 2,879 hold buffers | e9c34d1|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R13 | corwen_ca  | global route (6)     | +10.6   | 0        | +15.0     | 10,728   | n/a | 8,508 hold buffers | afe886b|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R14 | corwen_bank| detailed route (7)   | n/a     | n/a      | n/a       | 0        | (7) | 1,739 violations   | e9c34d1|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R15 | corwen_ca  | global route (9)     | +8.6    | 0        | +14.2     | 0        | n/a | 6,715 hold buffers | 189bc71|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R16 | corwen_bank| detailed route (10)  | +10.0   | 0        | n/a       | 0        | 18  | 2,879 hold buffers | a13584d|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R17 | corwen_bank| gate-level bench (8) | n/a     | n/a      | n/a       | n/a      | n/a | 12 of 12 runs      | f5d2532|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R18 | corwen_bank| sign-off (11)        | -2.3    | -2.3     | -13.7     | 0        | 2   | 4,462 um2 cells    | b6edc2f|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R19 | corwen_bank| detailed route (12)  | +21.8   | 0        | +12.6     | 0        | (12)| 44.0% at the table | c5830f6|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R20 | corwen_bank| sign-off (15)        | +6.9    | 0        | +11.8     | 0        | 0   | 4,503 um2 cells    | 1ea161b|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R21 | corwen_ca  | sign-off (13)        | -283.9  | -2,218   | -53.1     | 0        | 83  | 120,980 cells (14) | 3eb682f|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R22 | corwen_bank| sign-off (16)        | -54.2   | -54.2    | +3.1      | 0        | 0   | 4,527 um2 cells    | 55dbaca|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R23 | corwen_ca  | clock tree (17)      | +13.6   | 0        | +14.9     | 0        | n/a | 8,254 hold buffers | a868737|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R24 | corwen_bank| sign-off, part (18)  | -33.1   | -67.1    | -11.1     | 0        | 3   | 2,959 hold buffers | f570bb0|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R25 | corwen_bank| sign-off (19)        | +16.4   | 0        | +9.1      | 0        | (19)| 282 SLVT swaps     | f51b699|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R26 | corwen_ca  | global route (20)    | -483.5  | -18,360  | -259.5    | 0        | n/a | 7,780 hold buffers | 3311838|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R27 | corwen_bank| sign-off (16)        | +16.5   | 0        | +5.6      | 0        | 0   | 4,521 um2 cells    | 35a6c1f|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R28 | corwen_bank| sign-off (16)        | +16.9   | 0        | +6.9      | 0        | 0   | 4,508 um2 cells    | 3f071a3|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R29 | corwen_ca  | clock tree (21)      | -19.8   | n/a      | +15.0     | (21)     | n/a | 6,005 hold buffers | 3311838|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R30 | corwen_bank| sign-off (16)        | +27.4   | 0        | +5.5      | 0        | 0   | 4,562 um2 cells    | a8c56be|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R31 | corwen_bank| sign-off (16)        | +15.3   | 0        | -7.2      | 0        | 0   | 408 leaf buffers   | 92bd6a5|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R32 | corwen_bank| sign-off (16)        | +21.0   | 0        | -3.5      | 0        | 0   | 162 leaves moved   | f8fa60a|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R33 | corwen_ca  | sign-off (22)        | -55.7   | n/a      | -22.7     | 0        | 47  | 121,038 cells (14) | 6be31fc|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R34 | corwen_bank| sign-off (16)        | +21.7   | 0        | +4.8      | 0        | 0   | 7 ECO buffers      | 35aae6b|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R35 | corwen_bank| fill stage (23)      | +20.7   | n/a      | -7.8      | 0        | 1   | withdrawn          | f8fa60a|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R36 | corwen_bank| sign-off (16)        | +21.6   | 0        | +5.8      | 0        | 0   | SIGNOFF PASS       | f913c7b|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R37 | corwen_ca  | sign-off (24)        | -39.8   | n/a      | -2.2      | 0        | 0   | 121,038 cells (14) | b2db326|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R38 | corwen_ca  | sign-off (25)        | -44.6   | n/a      | -15.0     | 0        | 0   | SIGNOFF OPEN       | bb8f791|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R39 | corwen_bank| sign-off (16)        | +21.6   | 0        | +5.8      | 0        | 0   | SIGNOFF PASS       | bb8f791|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R39 | corwen_ca  | sign-off (26)        | -46.8   | n/a      | -58.1     | 0        | 0   | SIGNOFF FAIL       | e57e5b4|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R40 | corwen_ca  | sign-off (27)        | -39.4   | n/a      | -36.2     | 0        | 0   | SIGNOFF FAIL       | 6cf3fe3|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R41 | corwen_bank| sign-off (16)        | +21.6   | 0        | +5.8      | 0        | 0   | SIGNOFF PASS       | ed5af3a|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R41 | corwen_ca  | sign-off (28)        | -39.4   | n/a      | -36.2     | 0        | 0   | SIGNOFF FAIL       | ed5af3a|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R42 | corwen_ca  | global route (29)    | -166.3  | n/a      | -69.2     | 0        | n/a | stopped            |ed5af3a+|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R43 | corwen_ca  | sign-off (30)        | -20.5   | n/a      | -65.9     | 0        | 0   | SIGNOFF FAIL       |2a0cd38+|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R44 | corwen_ca  | fill stage (31)      | -43.3   | n/a      | -103.6    | n/a      | n/a | stopped            |2a0cd38+|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R45 | corwen_ca  | fill stage (31)      | -82.0   | n/a      | -61.0     | n/a      | n/a | stopped            |2a0cd38+|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R46 | corwen_ca  | sign-off (32)        | -41.1   | n/a      | -36.1     | 0        | 0   | SIGNOFF OPEN       | (33)   |
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R47 | corwen_ca  | sign-off (34)        | -27.0   | n/a      | -7.6      | 0        | 0   | SIGNOFF FAIL (34)  | 5c41156|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R48 | corwen_bank| sign-off (16)        | +21.6   | 0        | +5.8      | 0        | 0   | SIGNOFF PASS       | f685ddc|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R48 | corwen_ca  | global route (35)    | -890.7  | n/a      | -236.3    | 0        | n/a | stopped            | f685ddc|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R49 | corwen_ca  | sign-off (36)        | -158.4  | n/a      | -9.1      | 0        | 0   | SIGNOFF OPEN (36)  | 6426567|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R50 | corwen_ca  | ECO trials (37)      | -28.4   | n/a      | +10.1     | n/a      | n/a | stopped            |(37)    |
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R51 | corwen_ca  | sign-off (38)        | -46.3   | n/a      | -26.8     | 0        | 0   | SIGNOFF OPEN (38)  | 3ab4fae|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R52 | corwen_ca  | sign-off (39)        | +6.5    | 0        | +9.0      | 0        | 0   | SIGNOFF FAIL (39)  | 45b1d95|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R53 | corwen_bank| sign-off (40)        | +21.6   | 0        | +5.8      | 0        | 0   | SIGNOFF PASS       | 4ab048f|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R53 | corwen_ca  | ECO round 1 (40)     | -87.2   | n/a      | +9.0      | 0        | 19  | stopped            | 4ab048f|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R54 | corwen_bank| ECO route (41)       | +21.3   | 0        | +3.8      | 0        | 960 | stopped            | 3b8d80b|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R54 | corwen_bank| sign-off (42)        | +22.9   | 0        | +7.2      | 0        | 0   | SIGNOFF FAIL (42)  | b33c8e2|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R54 | corwen_ca  | global route (43)    | -129.7  | n/a      | met       | 0        | n/a | stopped            | 85ec543|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R55 | corwen_bank| sign-off (44)        | +22.9   | 0        | +7.3      | 0        | 0   | SIGNOFF PASS       | 960553c|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R55 | corwen_ca  | global route (45)    | -147.5  | n/a      | +15.0     | 0        | n/a | 35,493 synthesized | 5583140|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R55 | corwen_ca  | ECO round 1 (46)     | -107.5  | n/a      | +10.3     | 0        | 1   | failed             | be32572|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+
| R55 | corwen_ca  | sign-off (47)        | -83.4   | -100.5   | +6.8      | 0        | 0   | SIGNOFF OPEN       | a115112|
+-----+------------+----------------------+---------+----------+-----------+----------+-----+--------------------+--------+

(1) Ideal clocks. (2) Paths that touch no partition pin; the partition's pins were read
from an early abstract of its placed database, which carries no real arcs, so those paths
(-1,100 ps) are not judged. (3) Estimate, VDD, snoop-storm power at 1.0 times, limit 2.0%.
(4) All paths, with the partition read from a view of its post-clock-tree database; one
failing endpoint. (5) Global-route parasitics, propagated clocks; estimate. (6) Timing from
the clock tree's repair with placement parasitics; overflow in congested gcells after five
extra iterations, not finished. (7) Not finished; the router's own count of violations
after its sixth pass (pass 5). (8) Sign-off's gatesim on the synthesized netlist, every
run from three random starts and from all ones. (9) Timing from the clock tree's repair
with placement parasitics; no repair at global route. (10) Timing at global route
(global-route parasitics); the router's own count after its twelfth pass (pass 11), still running. (11) Sign-off's
own extraction and timer, worst over modes (setup at SS, hold at TT); DRC is the detailed
router's count, as the sign-off run's routing, drc and lvs checks also found. (12) Scratch
run: timing at global route (setup) and after the tree (fast hold); not finished, the
router's own count after its third pass (pass 2) was 3,103. (13) Sign-off's own extraction and timer with the
partition's R18 views, worst over modes; overflow is global route's, DRC the detailed
router's count. (14) Logic cells of both levels (sign-off's all_levels_cells: synthesized cells, buffers and ties aside). (15) Sign-off's own extraction and timer,
worst over modes and corners; the router ended with no violation, and sign-off's
routing, drc and lvs checks passed. (16) As (15); the router ended with no violation.
(17) The flow's timing after the tree's repair, placement parasitics, with the
partition's R22 views; global route converged, and its repair had not finished when
this table was written. (18) Sign-off's own extraction and timer, run stopped after its
layout, timing and clock checks; DRC is the detailed router's count after pass 10. (19) As (15); the router ended with no violation, but the fill stage's extraction
dropped the wires' patches (6,945 Min_Area markers in sign-off's routing check). (20)
Scratch run from R23's placement with a different tree, global-route parasitics with no
repair; R23's tree on the same placement read -177.4 ps, -12,936 ps and -96.4 ps. (21) The flow's
timing after the tree's repair, placement parasitics, with the partition's R25 views;
global route had not converged after seven rounds of extra iterations and was stopped.
(22) Sign-off's own extraction and timer, worst over modes and corners (setup: a shift-mode
output port; func setup -36.1 ps); overflow is global route's after two rounds of repair
with the placed cells locked, the second in a session of its own (setup +10.0 ps, hold
-8.3 ps there); DRC is sign-off's count in the deck's 146 windows, and the detailed router
left 53 violations after its 30 passes. R33's own stage, with the stock repair, stopped
with GRT-0232. The tree's repair had inserted 10,377 hold buffers, and the two rounds added
2,563 and 54 cells. (23) The fill stage's own
extraction after its swaps; detailed route had ended with one violation, and the stage
stopped (DRT-1231) before writing a database. (24) Sign-off's own extraction and timer,
worst over modes and corners (setup: a shift-mode output port; func setup -22.6 ps; hold
at SS); overflow is global route's after two rounds of repair, each in a session of its
own; DRC is sign-off's count in the deck's 146 windows, and the detailed router ended
with no violation after 13 passes. The tree's repair inserted 4,406 hold buffers. (25) Sign-off's own
extraction and timer, worst over modes and corners (setup: func at SS; hold at FF);
built from R37's placement; overflow is global route's after two rounds of repair, and
the detailed router ended with no violation after 10 passes. The tree's repair inserted
3,241 hold buffers. (26) As (25), after the ECO on the routed database (setup: a func
output port; func setup +15.6 ps; hold at FF); placement, tree and routing built anew from
synthesis. The tree's repair inserted 8,832 hold buffers. (27) As (26), the fill stage run
again on R39's routed database with the ECO's port skew section off; the worst setup is a
func output port (net_dout[7]), hold at SS. (28) As (27), built by ``make signoff`` from a
clean checkout, which reproduced R39's placement, tree and route and R40's ECO; hold at
SS. (29) R41's placement with clock gates moved up the tree before the balance (not
committed); the flow's timing after the first of the two repair rounds at global route
(setup at slow, hold at fast), and the run was stopped. (30) R41's routed database through
an ECO that copied late port registers' leaf drivers; the worst setup is a shift output
port (scan_out[75]), hold at SS. (31) The second ECO round's own reading of the database
that the first round left (setup and hold at slow), before the analysis stopped; R44 with
the leaf driver copies, R45 without. (32) R41's routed database through the ECO of the
current commit, one round, with the tie move and the port skew section off. A commit
with + is that of the sources with the trial's changes of the record, run before they were
committed or instead of committing them. (33) The commit that records R46, whose ECO
it ran on R41's routed database (built at ed5af3a); the worst setup is a capture output
port (net_dout[7]), hold at SS. (34) R41's placement through the tree, global route, detailed
route and ECO of the sources of commit 5c41156 (record R47), the worst setup between two
partitions, hold at FF; levels failed and power was not judged, because the trial's folder
held no sign-off run of the partition. (35) make signoff from a clean checkout, stopped in
the top's first repair round at global route; the flow's figures before that round. (36) R47's
routed database through the ECO of commit 6426567 (record R49); verdict as given in the
record. (37) Seven trials of a second ECO round on R49's routed database with the sources
as commit 4bd7449 was built up (record R50); the figures are the analysis' reading of its
last trial, whose detailed route stopped with DRT-1231. (38) R47's routed database through
two ECO rounds, the analysis of commit 870dc06 and the round-2 session and retry of commit
3ab4fae (record R51); the worst setup is an output port (net_dout[112]), setup between
registers +6.7 ps; verdict OPEN: every miss is under signoff/pending. (39) R47's routed database
through the two ECO rounds of commit 45b1d95 (record R52); slack met at every corner in all
three modes; the FAIL is the pending list's slack row, which had nothing left failing, and
clocks (port skew) and electrical (one pin) stay open. Its build folder did not survive the
machine's replacement. (40) make signoff from a clean checkout (record
R53): the partition signed off; the top's figures are round 1 of the ECO's analysis on its
own routed database, whose detailed route ended with 19 markers for the ECO to route again;
stopped in round 2 (round 1 routed on its third try). (41) The partition laid out again with the RTL
repairs of commit 9c8786f (record R54): the ECO analysis' reading after its swaps on the
route of 40 passes, which ended with 4 violations; the ECO's route stalled near 960
violations and was stopped. (42) The partition's second layout, with the global router's band
along the south pin edge (record R54): 28 checks passed, electrical failed on 8 pins of one
net (0.2271 ns at SS). (43) The top built against the first partition views with the
partition clock gates at ICGx4, after the repair's second round; stopped. (44) The
partition's ECO in two rounds on R54's route (record R55): all 29 checks passed. (45) The
top on the repaired RTL against the partition's views, after the second repair round of
global route; hold at FF. (46) The ECO's analysis after its changes on the top's detailed
route (29 passes, 2 markers); the DRC column is the round's route on its third attempt. (47) The
top after three ECO rounds (rounds 1 and 2 with commit c043ab7, round 3 with a115112), the
sign-off command's figures; setup is shift mode's u_bank0/scan_in[2], TNS that mode's
total, hold at TT; 26 checks passed, slack, clocks and size open under signoff/pending.

The bench and model runs that decided the design are recorded in R07 and R08. The layout
pictures were drawn from the placed DEF files by flow/corwen_bank/layout_image.py and
flow/corwen_ca/layout_image.py (corwen_bank_place.png at commit 3c0b274,
corwen_ca_place.png from R37's placement by ``make top-report``), and the small copy by
ImageMagick. The routed partition, corwen_bank_routed.png, was drawn by
flow/corwen_bank/layout_image.py from R36's 6_final.def (``make bank-backend-reports``),
which also wrote r36_bank_backend_excerpt.txt (R34's and R30's are kept beside it).
runs/signoff.csv holds the figures that the full sign-off runs wrote (``signoff run
--record``), R36's for corwen_bank and R55's for corwen_ca; a later full run is compared
with it. The routed top, corwen_ca_routed.png, was drawn from R55's 6_final.def by
``make top-routed-image`` (the small copy by ImageMagick), r51_top_signoff_excerpt.txt by
flow/reports/signoff_excerpt.py from R51's sign-off report, and the R55 excerpts are the
sign-off command's console output.

.. include:: r01_bank_size.rst
.. include:: r02_bank_counters.rst
.. include:: r04_bank_cts.rst
.. include:: r05_top_l2dout.rst
.. include:: r06_top_ir_estimate.rst
.. include:: r07_bench_reset_ring.rst
.. include:: r08_models.rst
.. include:: r09_top_readout.rst
.. include:: r10_bank_route.rst
.. include:: r11_top_spine.rst
.. include:: r12_scan_order.rst
.. include:: r13_top_tree.rst
.. include:: r14_bank_detail_route.rst
.. include:: r15_top_m7.rst
.. include:: r16_bank_route.rst
.. include:: r17_gatesim_starts.rst
.. include:: r18_bank_routed.rst
.. include:: r19_bank_pending_density.rst
.. include:: r20_bank_rebuild.rst
.. include:: r21_top_signoff.rst
.. include:: r22_bank_grid_ports.rst
.. include:: r23_top_rebuild.rst
.. include:: r24_bank_margins.rst
.. include:: r25_bank_swaps.rst
.. include:: r26_top_tree_trial.rst
.. include:: r27_bank_grid_pitch.rst
.. include:: r28_bank_branch_register.rst
.. include:: r29_top_rebuild.rst
.. include:: r30_bank_leaf_split.rst
.. include:: r31_bank_far_registers.rst
.. include:: r32_bank_leaf_moves.rst
.. include:: r33_top_rebuild.rst
.. include:: r34_bank_eco_buffers.rst
.. include:: r35_bank_sram_branch.rst
.. include:: r36_bank_clock_repeater.rst
.. include:: r37_top_edges_and_ports.rst
.. include:: r38_top_wide_port_registers.rst
.. include:: r39_top_eco.rst
.. include:: r40_top_eco_without_skew.rst
.. include:: r41_make_signoff_clean.rst
.. include:: r42_top_gate_moves.rst
.. include:: r43_top_eco_signoff_arrivals.rst
.. include:: r46_top_eco_tie.rst
.. include:: r47_top_tree_to_loads.rst
.. include:: r48_make_signoff_clean_stopped.rst
.. include:: r49_top_eco_clock_pins.rst
.. include:: r50_top_eco_round_two_trials.rst
.. include:: r51_top_eco_two_rounds.rst
.. include:: r52_top_eco_two_rounds_limits.rst
.. include:: r53_make_signoff_clean.rst
.. include:: r54_repairs_partition_route.rst
.. include:: r55_partition_signoff_top_layout.rst
.. include:: burn_down.rst
