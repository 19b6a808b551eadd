=============================
Corwen-CA Integration Notes
=============================

.. sectnum::

Design
======

Corwen-CA is delivered as one hard block, corwen_ca, of 272.16 x 254.88 um in ASAP7. It holds
its own logic in a spine across the middle and four instances of the hardened bank partition
corwen_bank, two north of the spine and two south. The network ports are on the north edge, the
L2 ports on the south edge, and the clock, reset, ring and test ports on the west edge. Power
enters through a VDD and VSS bump array on a 50 um pitch in a checkerboard, on M8 and M9. Ports,
formats and registers are specified in the Corwen-CA Interface document.


Clocks
======

The chip provides two clocks, as given in the following table. The five shift clocks are made
inside the block from clk.

========  =========  ====================  ========================================
Port      Frequency  Modes                 Notes
========  =========  ====================  ========================================
clk       1.0 GHz    func, shift, capture  also runs during shift, 30 ps setup and 8 ps hold uncertainty
ring_clk  100 MHz    func                  asynchronous to clk, not used when test_mode is 1
========  =========  ====================  ========================================


Resets and fences
=================

rst_n and ring_rst_n are asynchronous and active low, synchronized inside the block, and must
each stay low for at least two periods of their clock. The power-on sequence is:

1. Hold rst_n and ring_rst_n low with both clocks running, and keep the network and the L2
   fenced (no requests, data or credits toward the agent).
2. Release ring_rst_n. The ring master may send to the agent 4 ring_clk cycles later.
3. Release rst_n. The banks run the init sweep for 512 clk cycles.
4. Write AGENT_ID (0x04) through the ring, because it resets to 0.
5. Wait until STATUS (0x0C) bit 0 (init_done) reads 1. l2_req_ready rises at that point, and the
   L2 may send from then on.
6. The network may send ordered requests from 4 cycles after l2_req_ready rises, and grants its
   network request and data-out credits. The agent issues its 64 net_din line credits, one per
   cycle, when the sweep ends.

A core reset alone follows steps 3 to 6, with the network and the L2 fenced before rst_n falls.
Every transaction with the agent is abandoned at a core reset. A ring reset alone is ring-wide
and fenced by the ring master, and core traffic goes on. The outcome of a register access that
meets either reset is given in the Corwen-CA Interface, section 8.6.


Test setup
==========

The block is tested through 80 scan chains of rising-edge scan flops, 16 at the top and 16 in
each partition, and through memory BIST started from the register ring. Every scan flop shifts
and captures on clk, through one of five domain clock gates that the block's own clock
generator drives. The tester supplies clk at 1.0 GHz in every test mode and sets the mode with
test_mode and scan_en.

Test ports
----------

The test ports are on the west edge. They are given in the following table.

==============  =====  ===  ==============================================================
Port            Width  Dir  Use
==============  =====  ===  ==============================================================
clk             1      in   1.0 GHz in every mode, the source of the five shift clocks
test_mode       1      in   1 and static in shift and capture, 0 in functional operation
scan_en         1      in   1 to shift, 0 to capture
scan_in[79:0]   80     in   chain k enters on bit k
scan_out[79:0]  80     out  chain k leaves on bit k
==============  =====  ===  ==============================================================

scan_en drives the scan enable of every scan flop and the test enable of every functional clock
gate directly, and the clock generator through a two-flop synchronizer on clk. Its least low
time is therefore 9 rising edges of clk (edges 0 to 8 of the table in section 4.5), at power-up
and each time it falls. With 9 or more, every pulse before shift resumes samples scan_en low. A
shorter low time gives pulses with scan_en high out of the shift order. From a power-up state in
shift, one low edge lets the top's domain pulse on the first three edges that sample scan_en
high. After 8 low edges, a capture pulse can still fall on the first edge that samples it high.
A drop of 1 to 8 edges during shift does the same.

test_mode also idles the SRAMs and clocks the ring-domain flops from the top's domain clock. In
functional operation test_mode, scan_en and every scan_in bit must be tied low. The functional
constraints hold scan_in at 0, because a chain may start on a ring-domain flop or inside a
partition.

Shift clocks
------------

In shift the clock generator opens one domain gate per clk cycle in a fixed order, so each
domain gets one clk pulse every 5 cycles (200 MHz) and the domains shift 1 ns apart to spread
the shift current. The domains are given in the following table, with the time of each
domain's pulse after the top's.

=======  ===============  ==========  ========  ==========
Domain   Shift clock      Gate        Chains    Pulse (ns)
=======  ===============  ==========  ========  ==========
top      shift_clk_top    u_cg_top    0 to 15   0
u_bank0  shift_clk_bank0  u_cg_bank0  16 to 31  1
u_bank1  shift_clk_bank1  u_cg_bank1  32 to 47  2
u_bank2  shift_clk_bank2  u_cg_bank2  48 to 63  3
u_bank3  shift_clk_bank3  u_cg_bank3  64 to 79  4
=======  ===============  ==========  ========  ==========

A tester cycle is a window of 5 clk cycles that begins with the top's pulse. The tester changes
all 80 scan_in bits at the falling edge of clk before the top's pulse and samples all 80
scan_out bits at the same point, so every chain takes one bit and shows one bit per window. Scan
data is timed against shift_clk_top with an external budget of 500 ps at each end.

Chains
------

Chain k of the top is scan_in[k] and scan_out[k]. Chain j of partition b is the partition's pin
scan_in[j], which is the top's port bit 16 + 16b + j. The partition is hardened once, so its
chain j has the same length in all four instances. The chains and their lengths in flops are
given in the following table.

==  ========  =========  ==============  ===============
j   Top bit   Top flops  Partition bits  Partition flops
==  ========  =========  ==============  ===============
0   0         678        16 32 48 64     333
1   1         679        17 33 49 65     333
2   2         678        18 34 50 66     333
3   3         679        19 35 51 67     334
4   4         678        20 36 52 68     333
5   5         679        21 37 53 69     333
6   6         678        22 38 54 70     333
7   7         679        23 39 55 71     334
8   8         679        24 40 56 72     333
9   9         678        25 41 57 73     333
10  10        679        26 42 58 74     333
11  11        678        27 43 59 75     334
12  12        679        28 44 60 76     333
13  13        678        29 45 61 77     333
14  14        679        30 46 62 78     333
15  15        679        31 47 63 79     334
==  ========  =========  ==============  ===============

The lengths were traced by ``make capture-netlist`` through the connectivity of the partition's
routed database of run R22 and the top's clock-tree database of run R23. They hold 10,857 flops
at the top and 5,332 in each partition, 32,185 in all. The top's lengths are to be traced again
on its final database. A load takes one window per flop of the longest chain, 679 windows or
3,395 clk cycles, and a shorter chain takes leading bits that are shifted out. The scan flop has
only an inverted output, so the data inverts at every flop of a chain, and the pattern data must
be taken from the netlist.

Power-up
--------

The clock generator's 14 flops run on clk and have no reset, and they are not in the chains.
Before the first shift after power-up:

1. Start clk and set test_mode to 1.
2. Hold scan_en low for its least low time or longer (section 4.1).
3. Raise scan_en. The top's first shift pulse is the fourth rising edge of clk that samples
   scan_en high, and the other domains follow in the order of the table above.

``make capture-netlist`` tries all 16,384 states on the clock generator of the top's netlist
(run R23), and 8,128 of them do not start with the top when scan_en is high from the first edge.
That check looks only at the order of the shift pulses. Its own load holds scan_en low for the
least low time, from a random power-up value of every flop and latch.

Capture
-------

A capture is started by dropping scan_en with clk running and test_mode high, and the primary
inputs held. The pulses that follow are given in the following table, with edge 0 the first
rising edge of clk that samples scan_en low.

=========  ===============================  ==============================================
Edge       Domains pulsed                   Cause
=========  ===============================  ==============================================
0 to 6     none                             all five gates closed: by the scan_en port at
                                            once, then by the controller
7          all five                         launch at 1.0 GHz
8          all five                         capture at 1.0 GHz
9 onward   none                             gates closed until shift resumes
=========  ===============================  ==============================================

While the shift order runs, the scan_en port closes every domain gate as soon as it falls, and the
shift order itself stops 3 cycles later, once the synchronized scan_en has fallen (Corwen-CA
Specification, Capture controller). Every domain therefore receives exactly the two
pulses of the capture controller with scan_en low. scan_en must fall with the setup and hold of
the clock gates' enable and of every scan flop's SE to the edge of clk before edge 0, as for any
synchronous control; no mode of the constraints times this, because they hold scan_en constant
in shift and in capture.

Shift resumes when scan_en is raised, no earlier than edge 9 (section 4.1). The top's first
pulse is again the fourth rising edge of clk that samples scan_en high, and the unload of one
pattern can be the load of the next.

``make capture-netlist`` runs four patterns of random data on the final netlists, with the
domain clocks made by the block's clock generator from clk and every other input held. Each
pattern is loaded, captured with scan_en dropped at the start of a window, and unloaded while
the next one loads. The check holds the pulses of every domain gate and partition clk pin to the
table above, edge by edge from the first shift to the end of the last unload. The expected state
is computed from the synthesized netlists of both levels, before scan insertion, loaded with the
same state and given the same inputs and pulses. Each cell is evaluated from its Liberty function
in three-valued logic, so the expected state shares neither netlist nor simulator with the
result that it checks. A register whose next state depends on an SRAM output or on the
unscanned clock generator is unknown there and is not compared. The result on the routed
partition of run R36 and the top's routed database of run R37 is given in the following
table, with each register counted once per pattern. Every domain took the pulses of the table
above, at edges 7 and 8 only, in all four captures.

=======  =====  ========  ============  =======  ==========
Domain   Flops  Compared  Not compared  Changed  Mismatches
=======  =====  ========  ============  =======  ==========
top      10857  41136     2292          6599     0
u_bank0  5332   21220     108           1683     0
u_bank1  5332   21234     94            2053     0
u_bank2  5332   21242     86            1863     0
u_bank3  5332   21163     165           2359     0
=======  =====  ========  ============  =======  ==========

A changed register is one whose expected state differs from the state loaded into it. The run
took about 3 minutes, most of it to build the simulation. ``make capture-netlist-bad`` passes only if
the check fails and names the fault in two copies: a top netlist in which u_cg_bank2 passes only
the first capture pulse must fail on u_bank2 alone, and a partition netlist with the D input of
one flop inverted must fail on that flop in all four partitions.

Memory BIST
-----------

Memory BIST of all 38 macros runs March C- on every SRAM and is started and read through the
register ring. The network and the L2 must be fenced and the agent idle, because BIST overwrites
every SRAM. The procedure is:

1. Write 1 to CONTROL (0x08) bit 0. l2_req_ready falls and stays low until BIST and the init
   sweep that follows it have ended.
2. Poll STATUS (0x0C) until bit 2 (mbist_done) is 1. This takes at least 3,072 clk cycles (10
   operations on each of the 256 words of a tag SRAM, and the 512-cycle init sweep).
3. Read STATUS, MBIST_FAIL0 (0x10) and MBIST_FAIL1 (0x14).
4. Read BANK_STATUS of each bank (0x80 + 0x20 x b).

The expected values are given in the following table.

============  ==============  ===========================  ==============================
Register      Address         Pass                         Failure
============  ==============  ===========================  ==============================
STATUS        0x0C            bits 3:0 read 0101           bits 3:0 read 1101 (mbist_fail)
MBIST_FAIL0   0x10            0                            bit m set for failed macro m
MBIST_FAIL1   0x14            0                            bit m - 32 set for macro m
BANK_STATUS   0x80 + 0x20 b   bits 2:0 read 101            bits 2:0 read 101
============  ==============  ===========================  ==============================

The macros are numbered as given in the following table.

=====================  ======  ========================================
Macro                  Number  Instance
=====================  ======  ========================================
Bank b, tag way w      9b + w  u_bank<b>.u_tag_array.g_way[w].u_ram.u_macro
Bank b, payload        9b + 8  u_bank<b>.u_payload.u_macro
Forward buffer SRAM A  36      u_fwd_buffer.u_ram_a.u_macro
Forward buffer SRAM B  37      u_fwd_buffer.u_ram_b.u_macro
=====================  ======  ========================================

``make mbist-netlist`` runs this procedure on the final netlists of both levels (run R21) and
reads the pass values. ``make mbist-netlist-bad`` reads STATUS as 1101 with a stuck read bit in
a buffer SRAM and with one write data bit of the payload SRAM tied low.


Hand-off views
==============

The views of each level are built by one make target from that level's final database and the
parasitics of its sign-off run. ``make bank-views`` writes the partition's views into
build/corwen_bank/views/ and ``make top-views`` writes the top's into build/corwen_ca/views/.
Each target stops unless the level's sign-off run has left its SS, TT and FF parasitics, so it
runs after sign-off, as ``make signoff`` runs it. The views are given in the following table.

===========  ========================  ======================  ====================================
View         Partition, bank-views     Top, top-views          Written from
===========  ========================  ======================  ====================================
GDS          corwen_bank.gds           corwen_ca.gds           final layout, SRAMs as black boxes
LEF          corwen_bank.lef           corwen_ca.lef           final database, in the SS session
Liberty SS   corwen_bank_slow.lib      corwen_ca_slow.lib      own session, SS cells and parasitics
Liberty TT   corwen_bank_typical.lib   corwen_ca_typical.lib   own session, TT cells and parasitics
Liberty FF   corwen_bank_fast.lib      corwen_ca_fast.lib      own session, FF cells and parasitics
Netlist      corwen_bank.v             corwen_ca.v             final netlist
SPEF SS      corwen_bank_slow.spef     corwen_ca_slow.spef     sign-off extraction
SPEF TT      corwen_bank_typical.spef  corwen_ca_typical.spef  sign-off extraction
SPEF FF      corwen_bank_fast.spef     corwen_ca_fast.spef     sign-off extraction
SDC          corwen_bank.sdc           corwen_ca.sdc           the level's SDC, all three modes
SDC func     corwen_bank_func.sdc      corwen_ca_func.sdc      own session, SDC read in mode func
SDC shift    corwen_bank_shift.sdc     corwen_ca_shift.sdc     own session, SDC read in mode shift
SDC capture  corwen_bank_capture.sdc   corwen_ca_capture.sdc   own session, SDC read in mode capture
===========  ========================  ======================  ====================================

The SDC of a level holds all three modes in one file. The mode is chosen by the Tcl variable or
the environment variable SIGNOFF_MODE before the file is read, and is func when neither is set.
The top's file also has a mode flow, which only the implementation flow reads. Each mode is also
written out by write_sdc (flow/common/mode_sdc.tcl) on the final database, as plain constraints
with the port delays' reference pins resolved.

Each Liberty view is written by write_timing_model in a session that loads one corner alone,
because with several corners loaded the fast view took the slow corner's clock-to-output and hid
hold misses at the top. The session reads the functional SDC without its set_driving_cell, which
the writer would otherwise count into every arc, and sets the source latency to 0. The Liberty
views therefore time mode func only and carry no source latency. Shift and capture are timed
flat, from the netlist, SPEF and SDC of each level, with the partition's SPEF read at the path of
each instance. In the OpenSTA of this flow a read with ``-corner`` replaces what the corner
holds, so only the last file would count. ``make flat-timing`` therefore reads every file of a
corner into one named parasitics set (``read_spef -name``) and defines the corner as a scene
that uses it (``define_scene``). It fails while more than 1,000 drivers with a wire are left
without parasitics at either corner.

The kit has one set of RC rules for all corners, so the three SPEF files of a level hold the same
extraction. The SRAM macros have only a typical Liberty view, derated by 10% at sign-off, so the
timing of every view that includes them is an estimate. The kit's SRAMs have no layout, and both
GDS files hold them as black boxes. The top's GDS contains the partition's layout, merged from the
partition's final GDS.

The partition's views come from its latest sign-off run, named in the run table of the Corwen-CA
Run Records, and are written by ``make bank-views`` after it; the current ones are run R41's
(``make signoff`` from a clean checkout of commit ed5af3a), whose sign-off gave SIGNOFF PASS,
as runs R36 and R39 did. Sign-off's corners check passed 14 of 14 items on the partition in
that run. The top's views are built by ``make top-views`` after the top's sign-off run. The
current ones are written from run R41, in the same ``make signoff``, whose sign-off of the
top ended SIGNOFF FAIL (Corwen-CA Run Records), so they describe a top that is not signed
off.


Partition placement
===================

corwen_bank is hardened once with its pin edge on its south side and placed four times. The
north instances face the spine with that edge as drawn, and the south instances are mirrored
about X. The placements are given in the following table, with the lower-left corner of each
placed outline in um.

========  ===========  ======  ================
Instance  Position     Orient  Lower-left (um)
========  ===========  ======  ================
u_bank0   north, west  R0      (2.16, 166.32)
u_bank1   north, east  R0      (140.40, 166.32)
u_bank2   south, west  MX      (2.16, 2.16)
u_bank3   south, east  MX      (140.40, 2.16)
========  ===========  ======  ================

The outlines are 129.6 x 86.4 um, the channel between the two partitions of a row is 8.64 um,
and the spine lies between y = 88.56 um and y = 166.32 um. The derivation of these sizes is given
in the Corwen-CA Specification, section 11.


Physical interface
==================

Pins
----

The top's signal pins are placed on the edges given in the following table. The north and south
pins lie at least two tracks apart and keep 0.6 um from each multiple of 5.4 um in x, where the
M7 pads of the power grid stand.

=====  =====  ====  ======================================  ===================
Edge   Layer  Pins  Ports                                   Span (um)
=====  =====  ====  ======================================  ===================
north  M7     783   snoop_*, net_req*, net_din*, net_dout*  x = 36.08 to 236.08
south  M7     678   l2_req*, l2_din*, l2_dout*              x = 36.08 to 236.08
west   M4     200   clocks, resets, ring and test           y = 90.56 to 164.32
=====  =====  ====  ======================================  ===================

The west pins lie within the spine, in this order from the south: scan_in[0] to scan_in[79],
rst_n, ring_rst_n, ring_clk, clk, test_mode, scan_en, ring_in_valid, ring_in, ring_out_valid,
ring_out, and scan_out[0] to scan_out[79]. The top's supply pins are its M9 straps (section 7.3).

The pins of the partition's abstract are counted by layer and edge in the following table. The
edge is that of the partition as drawn, before mirroring.

=====  =====================  ===========  ==============
Layer  Edge                   Signal pins  Supply pins
=====  =====================  ===========  ==============
M5     south                  412          none
M6     none, across the core  none         16 VDD, 16 VSS
=====  =====================  ===========  ==============

No pin is on any other layer. The 412 signal pins (193 inputs, 219 outputs) span x = 16.04 to
103.40 um. They stand 0.192 um apart within a port group and 0.96 um apart between groups. clk is
at the centre (x = 64.80 um), with the rst, snp, alloc, csr, bist and test groups to its west and
the rsp, fill, fwd, out and probe groups to its east. u_bank2 and u_bank3 are mirrored about X,
so their pin edge is the north side of the placed outline and faces the spine. The supply pins
are straps 0.288 um wide from x = 1.08 to 128.52 um. Each net repeats every 5.4 um, and each VDD
strap lies 0.384 um above a VSS strap. The lowest VSS strap is centred at y = 1.593 um.

Routing layers and blockages
----------------------------

The partition routes on M1 to M6. The top routes signals on M2 to M7 and clocks on M4 to M7, and
M8 and M9 carry power only. The use of each layer is given in the following table.

=====  ==============================  ===================================
Layer  Over a partition                Elsewhere in the top
=====  ==============================  ===================================
M1     partition                       top's rails
M2     partition                       top's rails and signals
M3     partition                       top's signals
M4     partition                       top's signals, west pins
M5     partition, partition pins       top's signals and straps
M6     partition, partition supply     top's signals and straps
M7     top's signals and via pads      top's signals and via pads, pins
M8     top's power straps              top's power straps
M9     top's power straps              top's power straps and supply pins
=====  ==============================  ===================================

The partition's abstract obstructs M1 to M6 over its core width and its full height (x = 1.08 to
128.52 um, y = 0 to 86.4 um), whatever its wiring covers. The views script writes the
obstructions in this form because the writer's extent follows the contents, which made the
abstract 86.0 um tall in one run and 86.1 um in the next, and a top placed against one abstract
would then differ from the next partition run. Over a partition the top routes on M7 alone, which
is vertical, so the north-south buses cross the partitions there.

The top's flow reads a copy of the abstract without the M6 obstruction and places an M6 routing
blockage over each partition instead. With the obstruction in the abstract, the global router
left M7 over the partitions no capacity and took the buses round them. A flow that routes the top
again must do the same. Before the top's final database is written, the M6 rectangles are put
back into the partition's master from the abstract (flow/corwen_ca/final_report_pre.tcl), so the
final database, its DEF and the hand-off views carry the partition's abstract as written, and a
check of the routed wires against it finds any top wire in the partition's M6.

The top's abstract is written with its occupied layers bloated. It therefore obstructs every
layer that the top's wiring uses, M1 to M9, over the whole block, and nothing of the chip can be
routed over it.

Power grid and supply
---------------------

The block is fed from a VDD and VSS bump array on a 50 um pitch in a checkerboard. M9 takes the
supply from the bumps and holds the top's supply pins, and M8 spreads it across the die. Below
them the top's grid is M1 and M2 rails and M5 and M6 straps. The straps are given in the following
table, with the pitch of one net and the distance between the centres of neighbouring VDD and VSS
straps.

=====  ==========  ==========  ==========  ================  ==================================
Layer  Direction   Width (um)  Pitch (um)  VDD to VSS (um)   Where
=====  ==========  ==========  ==========  ================  ==================================
M1     horizontal  0.018       0.54        0.27              rails on the rows of the spine
M2     horizontal  0.018       0.54        0.27              rails on the rows of the spine
M5     vertical    0.12        5.4         0.192             spine, across the SRAMs' M4 bars
M6     horizontal  0.576       10.8        5.4               spine
M8     horizontal  1.6         10.8        5.4               spine, on the centres of M6
M8     horizontal  1.6         10.8        5.016 and 5.784   partitions, over their M6 pins
M9     vertical    1.6         8.0         4.0               whole die, supply pins
=====  ==========  ==========  ==========  ================  ==================================

The partition's supply pins are its M6 straps. A VDD pin and a VSS pin stand only 0.384 um apart,
too close for two M8 straps of 1.6 um with 1 um of wide-metal spacing. The top therefore lays an
M8 strap over one pin in two of each net, taking VDD from one pair and VSS from the next. The
straps follow the mirroring of each placed copy, and each partition gets 8 VDD and 8 VSS straps
on M8.

In the spine and over the partitions, each overlap of an M6 and an M8 strap of one net is joined
by a stacked via of four cut columns, which uses M7 only as a landing pad. The stacks are repeated
along each overlap on a 5.4 um grid in x, on the same columns for all straps, so the pads take the
same few M7 tracks everywhere and leave the rest of M7 to the signals. M9 is joined to M8
wherever they cross.

The top's IR analysis places the bumps on 6 columns and 5 rows of sites 50 um apart, centred on
the die, with 16 um pads. VDD and VSS alternate along each row and column, with VDD at (11.08,
27.44) um, which gives each rail 15 bumps. The chip's bumps must stand on these sites for the
block's IR figures to hold.

Clock entry and insertion delay
-------------------------------

clk enters the top on the west edge on M4, at y = 121.36 um, next to the five domain clock gates.
Each partition's clk pin is driven by its domain gate (u_cg_bank0 to u_cg_bank3) and is the M5
pin at the centre of the partition's pin edge. The partition's insertion delay, from its clk pin
to its port registers, is given in the following table for run R36, as the mean arrival that
sign-off reads at the port registers, with the largest offset of one of them from that mean. The figures are the same in
func, shift and capture.

======  ===================  ======================
Corner  Mean arrival (ps)    Largest offset
======  ===================  ======================
SS      278.8                30.0 ps
TT      203.9                23.9 ps
FF      162.3                23.9 ps
======  ===================  ======================

The Liberty views carry the partition's tree in their arcs, so the top's flow and sign-off see
it only through them, and the skew between the top's registers and the partition's is shown by
flat timing alone. The top's insertion delay and skew at each corner are those of its final run,
which is named in the run table of the Corwen-CA Run Records.

IR drop share
-------------

The specification limits static IR drop to 3% per rail at 1.25 times the workload power, which is
2.4% at 1.0 times (Corwen-CA Specification, section 12.3). The drops of the two levels add, so the
limit is shared between them as given in the following table. The shares apply in both
workloads, the snoop storm and scan shift.

===========  =========  ==========  ==================================
Level        At 1.0 x   At 1.25 x   Sign-off figure
===========  =========  ==========  ==================================
corwen_bank  0.4%       0.5%        0.235% (run R41)
corwen_ca    2.0%       2.5%        1.898% (run R41)
Both         2.4%       3.0%
===========  =========  ==========  ==================================

The partition's share runs from its M6 pins to its cells and is analysed with ideal supplies at
its 16 VDD and 16 VSS pins. The top's share runs from the bumps to the partition pins and to the
spine's cells. The project's own IR check, with the specification's SRAM power, gives the
partition of run R41 0.223% in the storm and 0.114% in shift (worst rail), and the routed top of
run R41 1.629% and 0.820%, which sum to 1.85% in the storm and 0.93% in shift. Sign-off's own IR
check gave the top of run R41 1.898%.
