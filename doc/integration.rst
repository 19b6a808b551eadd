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

Scan
----

test_mode is 1 in both test modes and is set before the first shift. The shift clock generator
has no reset, so after power-up scan_en must be held low for at least 8 clk cycles, with clk
running, before the first shift. Its one-hot ring is loaded then. A ring that powers up with
more than one enable set shifts those domains together until it is loaded. clk runs at 1.0 GHz and the
block makes one 200 MHz shift clock for each of its five domains, staggered 1 ns apart to spread
the shift current. The 80 chains and their timing are given in the following table.

========  ==================  ===============  ====================
Chains    Ports               Domain clock     Shifts at clk offset
========  ==================  ===============  ====================
0 to 15   scan_in/out[15:0]   shift_clk_top    0 ns (mod 5 ns)
16 to 31  scan_in/out[31:16]  shift_clk_bank0  1 ns
32 to 47  scan_in/out[47:32]  shift_clk_bank1  2 ns
48 to 63  scan_in/out[63:48]  shift_clk_bank2  3 ns
64 to 79  scan_in/out[79:64]  shift_clk_bank3  4 ns
========  ==================  ===============  ====================

Scan data is timed against the top's phase (shift_clk_top) with an external budget of 500 ps,
so the tester drives and samples all 80 chains on that one phase. One shift of all chains takes
5 clk cycles, so a load takes 5 times the longest chain length in clk cycles. The chain lengths
of each level are within 10% of each other. The top's chains (677 to 678 flops) are about twice
as long as the partitions' (332 to 333), so a load takes 5 x 678 = 3,390 clk cycles. In
functional operation test_mode, scan_en and every scan_in pin must be tied low. The functional
constraints hold scan_in at 0, because a chain may start on a ring-domain flop or inside a
partition.

Capture
-------

A capture is started by dropping scan_en with clk running. The pulse sequence is:

1. scan_en falls at the pin. Its copy synchronized by two flops falls 2 to 3 clk cycles later,
   and all five domain gates close.
2. After 4 more clk cycles all five gates open together for 2 clk cycles, the launch and the
   capture at 1.0 GHz.
3. The gates stay closed until scan_en is raised and its synchronized copy is 1.
4. Shift restarts with the top's phase first.

scan_en also drives the scan enable of every scan flop directly. Its tree must settle within 2
clk cycles of a change at the pin, the shortest time before the synchronized copy acts.

Memory BIST
-----------

Memory BIST of all 38 macros is run through the register ring, with the network and the L2
fenced and the agent idle. The sequence is:

1. Write 1 to CONTROL (0x08) bit 0.
2. Poll STATUS (0x0C) until bit 2 (mbist_done) is 1.
3. Read STATUS bit 3 (mbist_fail), and MBIST_FAIL0 (0x10) and MBIST_FAIL1 (0x14) for the failing
   macros.
4. Wait for STATUS bit 0 (init_done), since each bank runs its init sweep again after BIST.

The macros are numbered as given in the following table.

=====================  ======  ========================================
Macro                  Number  Instance
=====================  ======  ========================================
Bank b, tag way w      9b + w  u_bank<b>.u_tag_array.g_way[w].u_ram.u_macro
Bank b, payload        9b + 8  u_bank<b>.u_payload.u_macro
Forward buffer SRAM A  36      u_fwd_buffer.u_ram_a.u_macro
Forward buffer SRAM B  37      u_fwd_buffer.u_ram_b.u_macro
=====================  ======  ========================================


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
