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
