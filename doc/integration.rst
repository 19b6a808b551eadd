=============================
Corwen-CA Integration Notes
=============================

.. sectnum::

Design
======

Corwen-CA is delivered as one hard block, corwen_ca, of about 272 x 229 um in ASAP7. It holds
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
and fenced by the ring master, and core traffic goes on. A register access that meets a core
reset ends with RSP_ERROR. One in flight at a ring reset ends with no response, because the ring
master is reset with the ring.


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
gate directly, and the clock generator through a two-flop synchronizer on clk. test_mode also
idles the SRAMs and clocks the ring-domain flops from the top's domain clock. In functional
operation test_mode, scan_en and every scan_in bit must be tied low. The functional constraints
hold scan_in at 0, because a chain may start on a ring-domain flop or inside a partition.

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
2. Hold scan_en low for at least one rising edge of clk.
3. Raise scan_en. The top's first shift pulse is the fourth rising edge of clk that samples
   scan_en high, and the other domains follow in the order of the table above.

One edge with scan_en low is enough from every power-up state of those flops. ``make
capture-netlist`` tries all 16,384 states on the clock generator of the top's netlist (run R23),
and 8,128 of them do not start with the top when scan_en is high from the first edge. Its own
load holds scan_en low for 8 cycles, from a random power-up value of every flop and latch.

Capture
-------

A capture is started by dropping scan_en with clk running and test_mode high, and the primary
inputs held. The pulses that follow are given in the following table, with edge 0 the first
rising edge of clk that samples scan_en low. The domains at edges 0 to 2 are those that follow
in the shift order, here for scan_en dropped at the start of a window.

=========  ===============================  ==============================================
Edge       Domains pulsed                   Cause
=========  ===============================  ==============================================
0, 1, 2    top, u_bank0, u_bank1, in turn   shift order, synchronized scan_en still high
3 to 6     none                             all five gates closed
7          all five                         launch at 1.0 GHz
8          all five                         capture at 1.0 GHz
9 onward   none                             gates closed until shift resumes
=========  ===============================  ==============================================

The shift order runs on for the 3 cycles that the synchronized scan_en takes to fall, because
every shift cycle opens one gate. Three domains therefore take one more pulse each, with scan_en
already low at their flops, before the two pulses of the capture controller. These pulses capture
functional data at the shift phases, 1 ns apart, and the expected response of a pattern must
include them. They cannot be avoided from the pins. scan_en must also reach every flop and clock
gate of the domain pulsed at edge 0 before that edge. No mode of the constraints times this,
because they hold scan_en constant in shift and in capture.

Shift resumes when scan_en is raised. The top's first pulse is again the fourth rising edge of
clk that samples scan_en high, and the unload of one pattern can be the load of the next.

``make capture-netlist`` runs four patterns of random data on the final netlists, with the
domain clocks made by the block's clock generator from clk and every other input held. Each
pattern is loaded, captured with scan_en dropped at the start of a window, and unloaded while
the next one loads. The check holds the pulses of every domain gate and partition clk pin to the
table above, edge by edge from the first shift to the end of the last unload. The expected state
is computed from the synthesized netlists of both levels, before scan insertion, loaded with the
same state and given the same inputs and pulses. Each cell is evaluated from its Liberty function
in three-valued logic, so the expected state shares neither netlist nor simulator with the
result that it checks. A register whose next state depends on an SRAM output or on the
unscanned clock generator is unknown there and is not compared. The result on the partition of
run R22 and the top of run R23 is given in the following table, with each register counted once
per pattern. Every domain took the pulses of the table above in all four captures.

=======  =====  ========  ============  =======  ==========
Domain   Flops  Compared  Not compared  Changed  Mismatches
=======  =====  ========  ============  =======  ==========
top      10857  40697     2731          5106     0
u_bank0  5332   21257     71            1825     0
u_bank1  5332   21294     34            1641     0
u_bank2  5332   21235     93            1846     0
u_bank3  5332   21273     55            1915     0
=======  =====  ========  ============  =======  ==========

A changed register is one whose expected state differs from the state loaded into it. The run
took 5 minutes, most of it to build the simulation. ``make capture-netlist-bad`` passes only if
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

``make handoff`` builds the views of both levels from a clean checkout into build/handoff/, one
folder per level. The views are given in the following table.

=======  ====================================  ========================================
View     Files                                 Notes
=======  ====================================  ========================================
GDS      corwen_bank.gds, corwen_ca.gds        the SRAM macros are black boxes (no GDS in the kit)
LEF      corwen_bank.lef, corwen_ca.lef        abstract with pins and routing blockages
Liberty  <level>_ss.lib, <level>_tt.lib,       SS (0.63 V, 100 C), TT and FF corners
         <level>_ff.lib
Netlist  corwen_bank.v, corwen_ca.v            final netlist after ECO
SPEF     corwen_bank.spef, corwen_ca.spef      extracted parasitics of the routed design
SDC      <level>_func.sdc, <level>_shift.sdc,  constraints for each mode
         <level>_capture.sdc
=======  ====================================  ========================================

The SRAM macros have only a typical Liberty view, derated by 10% at sign-off, so the timing of
every view that includes them is an estimate.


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
