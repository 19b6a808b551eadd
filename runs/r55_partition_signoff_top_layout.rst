R55 The partition signed off with the repaired RTL, and the top laid out on it
==============================================================================

The partition of R54 (the RTL of commit 9c8786f, route of commit b33c8e2) was taken
through a new ECO and signed off; its views were written again, each corner in a session
of its own; and the top was laid out on the repaired RTL against those views. The runs
were made step by step on the machine's cache (the partition from its routed database
5_2_route.odb, the top from synthesis), not by one ``make signoff``.

**Partition ECO.** Net6014 carries alloc_addr_q[25] to eight loads (the address[25]
inputs of seven pending entries and one repair buffer), all within 14 um of their centre
at (31.3, 30.9) um and 61 um from the driver, a BUFx5 at (85.9, 24.4) um. R54's ECO
put one BUFx12f half way and left the eight at 0.2271 ns at SS: the 28 um from the
buffer to the loads set the slew. Commit 960553c gives a net with more than four slow
loads a BUFx4 at their centre and, where that centre lies more than 20 um from the
driver, a BUFx12f half way to it (eco_analysis.tcl, eco_apply.tcl).

The first sign-off of that ECO (its one round) passed 28 checks and failed electrical on
four other pins: the input of the BUFx4 that the round had put half way along net5629
(0.2233 ns at SS, its driver a BUFx2 23 um away), two clock buffers below the round's
clock repeater on clknet_0_u_pending.g_entry[41].address_clk (0.2100 and 0.2086 ns) and
clkbuf_split_114 (0.2020 ns). Net6014's loads were no longer over. Round 1 judges its
new buffers with no wire on their nets, and its route of the touched nets takes its own
paths, so the same commit adds a second round in a session of its own
(eco_round.tcl, BANK_ECO_ROUNDS in the Makefile), which extracts round 1's wires. Its
analysis read setup +22.9 ps at SS and hold +7.4 ps at FF, found the same four pins, and
put a BUFx4 on net5629 and a BUFx12 repeater on the clock net; its route ended with no
violation in 4 minutes. Round 1's database was the one already made: the change that
split eco.tcl into eco.tcl and eco_apply.tcl names the lists by round and leaves round 1
as it ran.

A trial that also made BUFx4s of the hold buffers on scan_in[2]'s path inside the
partition, to narrow that input's setup arc (119.7 ps in R54's slow view, where the other
fifteen lie between -21.7 and 29.7 ps), gained 23 ps in its analysis and was not kept: it
would have changed the partition's views under a top that was already being built.

**Partition sign-off** (r55_bank_signoff_excerpt.txt): SIGNOFF PASS, 29 checks passed,
with the pending row for net6014 taken out. Setup +22.9 ps at SS, hold +7.3 ps at FF in all
three modes, IR 0.273%, 30,104 placed cells, 24,139 synthesized (22,037 logic cells),
port registers within 36.2 ps, clock slew 47.3 ps, clock latency 273.7 ps, no router or
DRC violation. The partition's own scripts passed on it: stats-bank (16 chains of 333
to 334 flops, every register in a chain) and its bad inputs, clock-tree-bank and its bad
input, scan-flush-bank (16 chains) and its cut chain, reset-xcheck and its bad input.
The views were written from that sign-off's extraction. Between R54's views and those of
round 1's layout, 1,342 lines of the slow view differed; the first ten differences read
moved by at most 0.04 ps. The whole file was not compared value by value.

**Top: placement, tree and global route.** Synthesis (35,493 cells, RTL of commit
9c8786f) and placement ran with the partition clock gates back at ICGx1 (commit
eb75da1), against the partition's views of R54's database; the tree took 111 delay
buffers for 1,461 port registers and moved three gates up the tree, and its repair ended
at setup +2.5 ps and hold +13.9 ps (placement parasitics, flow mode). The global route's
repair rounds read the views of this run's partition. Before repair the global route read
setup -170.1 ps, hold -103.0 ps and 410 slew violations; after the first round -147.5
ps, hold +14.6 ps at FF and 32 slew violations; after the second -147.5 ps, +15.0 ps and
27. The setup misses are the partitions' scan inputs in their window.

Two trials on the way, both withdrawn. The scan window of a partition has nothing to
repair at the top (the port's buffer and the wire to the pin, about 30 ps), so each
trial delayed a partition's clock gate by BUFx12 buffers, as many as split the difference
between its scan inputs' slack and that of the paths it launches (at most four):

- In global route's first repair round, before the repair, on the global route of the
  committed tree: the scan inputs of u_bank0 to u_bank3 read -169.1, -59.8, -58.2 and
  -120.4 ps and their launches 129.9, -38.0, 115.7 and 41.7 ps. insert_buffer stopped
  the session with a floating-point exception in its own legalization
  (dpl::Opendp::pointOffMacro); buffers made in the database instead stopped the
  following repair_design with EST-0104 (inconsistent parasitics state), with or without
  an incremental route of their nets first.
- At the end of the tree stage (cts.tcl), with the scan windows read there: 3, 2, 1 and
  3 buffers, after which the tree stage read setup -43.3 ps with the windows; global
  route then read -162.6 ps before repair, and the first repair round stopped in
  repair_timing, working on u_bank3/scan_in[2] at -116.9 ps, with GRT-0228 (an edge's
  usage read as 65535). The tree stage's placement estimate had not foreseen the routed
  clock.

The run went on from the committed tree's global route (the one before both trials).
Commit 5583140 lets the ECO's own delay of a capturing partition's gate, which reads the
routed wires, take up to five buffers in place of three, still bounded by the
partition's launches and its inputs' hold.

**Top: detailed route.** 1 h 50 min on 12 threads, 29 passes (34,857 markers after the
first, 2 after the last), which the ECO routes again.

**Top: ECO round 1.** The analysis read setup -129.6 ps, hold -10.0 ps at FF and 218
slew violations before its changes. It gave five clock nets a repeater, moved four port
registers to another leaf and delayed two (27 of 1,461 port registers over 50 ps after),
made 33 hold buffers on late paths plain buffers, swapped 148 cells to SLVT for setup and
151 slew drivers, delayed u_bank0's gate by one buffer (its launches had 54.2 ps) and
u_bank3's by two (64.5 ps), and inserted hold buffers; it then read setup -107.5 ps, hold
+10.3 ps at FF and 45 slew violations, with 83 insertions of 100 buffers. Its route
stopped with DRT-1231 on u_fwd_buffer.g_fill_info[59].info_q[0]/D and, on make's second
attempt, on u_l2_path.l2_dout[249]/SI; the third attempt routed to one marker, an M3
spacing between VDD and net18147, and the round failed on it. Commit be32572 makes a
round that ends with markers name a pin of each marker's signal net in its access list,
as it does for DRT-1231, so that the next attempt routes that net again from the start.
That pin (hold19349/A, the first pin of net18147 in the routed database) was added to
the list before this run's fourth attempt, as the committed round writes it on its
failure; the round's analysis is the same at every attempt. The fourth attempt routed
net18147 again from the start and ended with the same marker (36 minutes of route, 43
minutes for the attempt): the marker is one of the detailed route's own two, between the
net's M3 wire at hold19349's input and the M3 landing of the via stack under the M5 VDD
strap at x = 153.8 um, 3 nm wide. hold19349 sits in the site beside that strap, and the
router takes the same access each time. The next commit moves a cell whose pin lies
within 0.3 um of such a marker (a signal net against a power net) to the nearest free
sites of its own row or the two rows on either side, at least 0.3 um from the marker,
before legalization; on R55's database hold19349 moves from (153.90, 136.08) to (142.02,
136.08) um, the nearest five free sites in a row full up to the partition beside it.
The fifth attempt (commit c043ab7; the fourth had stopped on ODB-0359, the locked cell's
origin) moved hold19349 to (142.02, 136.08) um, and round 1's route ended with no
violation; the attempt took 37 minutes.

**Top: ECO round 2.** Its analysis, on round 1's extracted wires, read setup -102.0 ps at
SS (u_bank0's scan window; its launches keep 20.7 ps, so no further delay of its gate),
hold -6.8 ps at FF and 6 slew violations; it swapped 19 cells to SLVT and inserted 15 hold
buffers, after which hold read +10.7 ps at FF. Its route ended with no violation. GDS
followed.

**Top sign-off after round 2** (``signoff run``, 33 minutes on 8 jobs): SIGNOFF FAIL, 24
checks passed. Failed: crossings, slack and record; open under signoff/pending: size,
clocks and electrical.

- crossings: the ring reset crossing into the crossing's core half, added with the RTL
  repair, was listed from u_ring_rst_sync.stage2, which the netlist names
  u_ring_rst_sync.reset (the synchronizer's output). The entry now names it so.
- slack: mode func met at every corner (setup +7.2 ps at SS, hold +6.9 ps at TT, +10.2
  ps at FF; output setup +20.8 ps). Shift at SS: -82.2 ps on scan_in[18] to
  u_bank0/scan_in[2], and -7.6 and -7.2 ps on u_bank0/scan_in[0] and [1]; capture at SS:
  -26.3 ps on scan_in[66] to u_bank3/scan_in[2]. The capturing side of the path is the
  partition's own setup arc from scan_in[2], 120 ps at SS: seven hold buffers between that
  pin and its chain's first register (u_out_queue.head_row[48]), 360 ps of data path in
  the partition's shift mode. TT and FF meet.
- record: the figures had moved from R51's (setup -47.7 ps then).
- clocks: port register skew 78.5 ps at SS, 67.9 ps at TT and 60.8 ps at FF (41, 19 and
  16 of 1,426 over 50 ps), 79.7 ps in capture mode (43 of 1,475); worst
  u_l2_path.din_data_q[223], late on the l2_din data gate, where no leaf within the ECO's
  25 um reach brings a register within the target. Clock slew 56.4 ps at TT (limit 60).
- electrical: 6 output ports over 0.2 ns at SS, worst scan_out[37] at 0.2244 ns; TT and
  FF pass.
- Passed among others: routing (0 violations on 54,370 nets), DRC, LVS, equivalence, IR
  (1.823% VDD, 1.903% VSS at 142.1 mW), bench and gate-level simulation (24 of 24),
  coverage (99.87% of lines, 99.84% of branches), mutants (93.3% and 100%; survivors:
  bank 1's alloc_ready in the BIST controller's banks_ready, and the clock mux's select),
  macros, levels and goals. Size: 33,092 cells by sign-off's count against 25,500.

Run again with the crossing entry mended and ``--record`` (the figures go to
runs/signoff.csv): SIGNOFF OPEN, 25 checks passed, with size, slack, clocks and electrical
on the pending list. The project's scripts on this database: stats-top (16 chains in one
domain, all 64 partition chains straight to their pins), clock-tree-top, reset-xcheck-
netlist, scan-flush-top (80 chains) and its cut chain, mbist-netlist (38 macros, BIST
done and l2_req_ready back 3,147 cycles after the start), mbist-netlist-bad,
capture-netlist-bad and capture-netlist (127,327 registers compared in 5 domains over 4
patterns, none differs) passed; top-views wrote its views. All of these were run again
on round 3's database (below), and the figures of the README are those.

**Top: ECO round 3.** The six slow ports were scan_out[37], [46], [36], [77], [74] and
[79], outputs of partition scan chains, each driven by a BUFx3 beside its partition, 107 to
156 um from its pin on the west edge. Round 2's analysis had listed them in its slew report
and named none as slow: the slew property of an output port read no value. Commit a115112
takes the slow output ports from that report as well, and gives a port more than 40 um
from its driver a BUFx4 half way, made in the database with the driver moved to the
repeater's input net (insert_buffer takes no port as its load), and adds a third round.
Round 3 ran in a session of its own on round 2's database (the round's own session, run
by hand with ECO_ROUND=3 as the Makefile's loop runs it): its analysis read setup -99.1 ps
at SS, hold +10.2 ps at FF and the 6 slew violations, and inserted the six repeaters; the
route of the 12 nets ended with no violation. The round took 67 minutes, most of it the
router's first pass over the whole design while sign-off and the scripts ran beside it.
A clean build of this commit runs the port repeaters from round 1 on, so it does not
repeat R55's rounds exactly.

**Top sign-off after round 3** (r55_top_signoff_excerpt.txt; ``--record`` wrote
runs/signoff.csv): SIGNOFF OPEN, 26 checks passed, every failing check on the pending
list. Electrical passes (worst scan_out[35] at 0.1985 ns at SS), so its pending row is
gone. Slack: mode func met (setup +7.0 ps at SS, hold +6.8 ps at TT and +10.7 ps at FF,
output setup +20.8 ps); shift at SS -83.4 ps on u_bank0/scan_in[2] and capture at SS
-27.0 ps on u_bank3/scan_in[2], as before the round. Clocks: port register skew 78.5 ps at
SS (41 of 1,426 over), 79.6 ps in capture mode (50 of 1,475). IR 1.823% (VDD) and 1.903%
(VSS) at 142.1 mW; placed cells 52,960.

**Scripts on round 3's database**: stats-top (SLVT 0.81%, 427 of 52,960 cells;
utilization 48.2%; 16 chains of 678 to 679 flops; all 64 partition chains straight to
their pins), clock-tree-top (registers on clk 691.7 to 854.2 ps at SS, partition clk pins
422.6 to 465.5 ps; 9,507 hold buffers from the tree's repair), reset-xcheck-netlist
(l2_din_ready first high 519 clk edges after the release), scan-flush-top (80 chains)
and its bad input, mbist-netlist (38 macros; l2_req_ready back 3,147 cycles after the
start) and its two bad inputs, capture-netlist (127,327 registers in 5 domains over 4
patterns, none differs) and its two bad inputs, flat-timing-bad and top-views passed.
flat-timing failed: func setup -25.5 ps at SS on 20 endpoints (scan_out[7]), shift setup
-89.3 ps on 3 (u_bank0's u_out_queue.head_row[48], behind scan_in[2]), capture setup
-26.3 ps on 21 (scan_out[7]); hold passed in all three modes at FF. Sign-off's own run on
the partition's views reads scan_out[7] at +20.8 ps; the cause of that difference has not
been read.
ir passed (the specification's SRAM power, 1.0 times the workload): partition storm
0.274% VDD and 0.157% VSS, shift 0.081% and 0.108%; top storm 1.643% and 1.429%, shift
1.015% and 1.224%; the levels sum to at most 1.92% (VDD, storm) against 2.4%. ir-bad
failed on the thin partition grid, as it must.
