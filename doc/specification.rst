=======================
Corwen-CA Specification
=======================

.. sectnum::

Design
======

Corwen-CA is the snooping caching agent of one core cluster's L2 (512 KB, 8 ways) in a
16-socket shared-memory server. Each processor carries eight agents, so a system has 128 of
them. The agent keeps a duplicate of the L2 tags and its pending transactions, answers each
request of the ordered address network in a fixed slot, and moves line data between the
network and the L2. Requests arrive in global order at up to one every two cycles, and they are
never stalled or retried.

The agent is built in ASAP7 at 1.0 GHz as a top level and four bank partitions, interleaved by
line address, with about 121,000 placed cells and 38 SRAMs. The two levels are given in the
following table. Their names are used unchanged in RTL, constraints, flow scripts and sign-off
configuration.

=========  ===============  ============================  ==================
Level      Module           Sign-off configuration        Instances
=========  ===============  ============================  ==================
Top        ``corwen_ca``    ``signoff/corwen_ca.toml``    1
Partition  ``corwen_bank``  ``signoff/corwen_bank.toml``  u_bank0 to u_bank3
=========  ===============  ============================  ==================

The partition is hardened once and placed four times. Its RTL is tested where it stands, by the
top-level testbench, and its power for IR analysis is that of u_bank0 in the snoop-storm
workload. Ports, field layouts, registers and the outcome of colliding requests are specified in
the Corwen-CA Interface document.


Address fields and line format
==============================

A line is 64 bytes and travels as two 288-bit beats. A physical address has 46 bits, of which
the agent carries PA[45:6]. The fields used by the design are given in the following table.

=============  =========  =======================================
Field          Bits       Use
=============  =========  =======================================
Line offset    PA[5:0]    not carried
Bank           PA[7:6]    selects one of the four partitions
Set            PA[15:8]   256 sets per bank, 1,024 per L2
Tag            PA[45:16]  30 bits, held in the duplicate tag
Pending match  PA[45:8]   38 bits, compared in each pending entry
Line address   PA[45:6]   40 bits, carried in requests and probes
=============  =========  =======================================

A tag word has 34 bits, {parity[33], state[32:30], tag[29:0]}. The parity bit is the XOR of
bits 32 to 0, so the parity over the whole word is even. The line states are 0 (I), 1 (S),
2 (O) and 3 (M). O is owned, clean or dirty, and other agents may share the line. M is owned,
exclusive and writable. States 4 to 7 are treated as I and counted as a protocol error. The
invalid word written by the init sweep is all zero.

A beat holds 256 data bits, 10 SEC-DED check bits and a 22-bit header. Beat 0 carries bytes 0
to 31 of the line and beat 1 bytes 32 to 63. Agent IDs have 7 bits and transaction IDs 8 bits.
The transaction ID of a request of this agent is {bank[1:0], entry[5:0]}.


Protocol
========

Ownership at order time
-----------------------

The order time of a request is the cycle in which it appears on snoop_req. Every request of
every agent, this agent's included, appears once, and ownership moves at that time. GetS and
GetM both take ownership, so the requester of a GetS becomes the owner and the previous owner
keeps a shared copy. The duplicate tag always holds the state as ordered, even while the line is
still in flight.

At order time the bank compares the eight ways of the set. A way hits when its state is not I,
its parity is good and its tag equals PA[45:16]. A way with bad parity is treated as I, sets the
parity bit of the response and is counted in TAG_PARITY_ERRORS. A request with agent equal to
AGENT_ID is this agent's own request, and any other request is foreign.

Order-time table
----------------

A foreign request for which no ordered pending entry of this agent matches is decided by the
duplicate tag, as given in the following table. SHARE and INV_SUPPLY probes name the requester
(agent and transaction ID) that the L2 must supply.

=========  =========================================  ==========================================  ==========
Tag state  GetS                                       GetM                                        PutM
=========  =========================================  ==========================================  ==========
Miss, I    response 0                                 response 0                                  response 0
S          response shared                            tag to I, probe INV, response 0             response 0
O, M       tag to S, probe SHARE, response owner and  tag to I, probe INV_SUPPLY, response owner  response 0
           shared
=========  =========================================  ==========================================  ==========

An own request is matched to its pending entry by txn[5:0] in the bank given by its address.
Its effect is given in the following table.

=======================  ==================================  ========================================
Op                       Tag update                          Response and probe
=======================  ==================================  ========================================
GetS                     way of the request set to {tag, O}  response own
GetM, no hit in O        way of the request set to {tag, M}  response own
GetM, way hits in O      way set to M                        probe GRANT, response own, owner. The entry is freed.
PutM                     way set to I if it hits in O or M   hit in O or M: probe WB, response own, owner. Otherwise probe WB_CANCEL, response own.
=======================  ==================================  ========================================

A GetS, or a GetM that is not granted from O, moves its entry to ORDERED, after which it matches
foreign requests. A clean (S) victim in the way of a miss is overwritten without any message.
The L2 never lets an O or M victim be overwritten, because it sends the victim's PutM before the
miss, and the network keeps that order.

Forwards
--------

A foreign request whose 38-bit match address equals that of an ordered pending entry is decided
by the entry rather than the tag. The tag is still updated as in the order-time table, so it
keeps the ordered state, but the table's probe is not sent. The cases are given in the following
table.

=====================================  =================================  ========================================
Entry                                  GetS                               GetM
=====================================  =================================  ========================================
Still owner (tag O or M, no forward)   record forward, response owner,    record forward and set the invalidate flag,
                                       deferred, shared                   response owner, deferred
Forward recorded, line shared (tag S)  response shared, nothing recorded  set the invalidate flag, response 0
Line taken by a GetM (tag I)           response 0, nothing recorded       response 0, nothing recorded
=====================================  =================================  ========================================

A foreign PutM that matches an entry gets response 0. An entry records one forward at most,
because the requester of that forward becomes the owner of the line.

The recorded forward is served at the landing step (section 4.4) or later, as given in the
following table.

===================================================  ============================  ========================================
Condition at the landing step                        FILL install state            Forward served by
===================================================  ============================  ========================================
No forward recorded                                  O (own GetS) or M (own GetM)  no forward
Own GetS, forward recorded before the landing step,  S, or I when the invalidate   buffer line to net_dout as DATA
fwd_cap low                                          flag is set
Own GetM, or fwd_cap high                            O (own GetS) or M (own GetM)  deferred SHARE, or INV_SUPPLY when the invalidate flag is set
Forward recorded after the landing step              O (own GetS) or M (own GetM)  deferred SHARE, or INV_SUPPLY when the invalidate flag is set
===================================================  ============================  ========================================

An invalidate flag set after the landing step turns a pending deferred SHARE into INV_SUPPLY.
When the forward was already served from the buffer, it adds a deferred INV. Deferred probes
enter the bank's probe queue in the step that handles fill_done for the entry, which also frees
the entry. They do not enter it earlier, so a probe for a line cannot overtake the fill of that
line. An own GetM that records a forward therefore always fills the L2 first (state M), and the
L2 completes the store that waits for the fill before it answers the deferred probe.

Writebacks
----------

The L2 writes back an O or M victim with a PutM on l2_req, naming the victim's way. The PutM
takes a pending entry in ALLOC and goes to the network like any request. At its order time the
bank checks the way. If the way still hits in O or M, the tag is set to I and a WB probe asks
the L2 for the line, which it sends on l2_din as two WB beats with agent AGENT_ID and the PutM's
transaction ID. The agent passes them to net_dout. If a foreign request took the line before
the PutM was ordered, the bank sends WB_CANCEL instead and the L2 drops the writeback. The PutM's
entry is freed at its order time in both cases.

Upgrade from O
--------------

A GetS takes ownership, so an L2 whose GetS met no forward holds the line in O. To write it, the
L2 sends a GetM from O that names the line's way. If that way still holds the line in O at the
GetM's order time, the agent is already the owner. The tag is set to M, the response is own and
owner, so memory does not supply, and the bank sends a one-beat GRANT probe with agent 0,
transaction 0, the line address and the way. The entry is freed at once, as for a PutM, and no
data moves. The L2 finds its request by the line address, installs M and keeps its data.

A foreign request ordered before the GetM takes the line first. A foreign GetS leaves the tag in
S and the L2 supplies the requester from its O copy (SHARE). A foreign GetM leaves it in I
(INV_SUPPLY). The GetM then no longer finds O and takes the normal path. Its entry becomes
ORDERED and the line arrives as a fill in M from the new owner. The SHARE or INV_SUPPLY reaches
the L2 before that fill and applies to the copy that the L2 holds at that moment.

The L2 never sends GetS for a line it holds, and it sends GetM only from I, S or O. Without the
grant a GetM from O has no supplier (section 15.4).

Entry life cycle
----------------

Each bank has PENDING_ENTRIES entries, 64 in this design (section 5). The states of an entry are
given in the following table.

=======  ==========================================  ==============  ========================================
State    Entered when                                Matches snoops  Left when
=======  ==========================================  ==============  ========================================
FREE     reset, release, order time of a PutM or     no              l2_req accepted for this bank
         of a GetM granted from O
ALLOC    l2_req accepted, request in outbound queue  no              own request ordered
ORDERED  own GetS or GetM ordered                    yes             landing step
LANDED   landing step done, fill granted             yes             fill_done (last fill beat taken on l2_dout)
=======  ==========================================  ==============  ========================================

An entry is freed only when l2_dout has taken the last beat of its fill. Until then a later
request for the line hits the entry and not the tag. fill_done starts the release step, which
takes the first cycle in which no landing step starts, because both read the payload through its
one read port. The release frees the entry and places its deferred probe, if any, in the probe
queue. A fill_done for an entry that is not LANDED is ignored.


Pipeline
========

Snoop path
----------

The bank pipeline for a request that is valid at the top's port in cycle n is given in the
following table. A bank receives at most one request every two cycles, and consecutive requests
are an even number of cycles apart.

=====  =========  ========================================
Cycle  Where      Work
=====  =========  ========================================
n      top        input register captures snoop_req
n+1    top, bank  bank select and own compare in the top, bank input register captures snp_*
n+2    bank       64-entry match (38-bit compare in flops) and hit select, tag SRAM read address
n+3    bank       tag words out, 8-way compare, parity, pending table state update in flops
n+4    bank       response encode, new tag state, probe or forward decision, masked payload write of a recorded forward
n+5    bank       rsp output register drives the pin, tag write
n+6    top        merge register
n+7    top        slot register
n+8    top        output register drives snoop_rsp
=====  =========  ========================================

The response leaves the bank four cycles after snp_valid is at its pin, and snoop_rsp carries it
in cycle n+8, the network's fixed slot. Any added stage must come out of the bank's four cycles.

Tag slots and bypass
--------------------

The tag SRAMs are read with the address captured at the end of n+2 and written at the end of
n+5. Relative to the request stream, reads fall in even cycles and writes in odd ones, so the
two do not collide. The next request reads the set at the end of its own n+2, which is the
previous request's n+4, before that request's write. A one-entry bypass therefore forwards the
word written at the end of n+5 to a request that read the same set and way and got the old word.
A request two slots later reads the written word from the SRAM.

Every tag access comes from the ordered stream. Own requests and writebacks install or clear
their duplicate tag at their order time, and a clean victim is replaced at the miss's order time.

Pending table
-------------

The match and hit select take one cycle (n+2), and the table state is updated at the end of n+3.
The match of the next request, at its own n+2 (n+4 of the first), therefore sees the update. The
38-bit incoming address is written as eight registered copies, one for each group of eight
entries. Synthesis merges them into one register, and the placer's repair buffers its fan-out to
the 64 comparators within the cycle. Kept as eight registers, they left global route with
overflow across the table (run R20). The payload SRAM holds the L2 request
ID, the own op and the recorded forward of each entry. A recorded forward is written into it at
n+4 with the bit mask.

Landing step
------------

Data for an own request lands on net_din and is written to a free forward-buffer line. When both
beats are written, the top sends fill_valid with the entry and buffer line to the bank, at most
once every two cycles per bank. The landing step takes it in a cycle in which the match stage is
idle, the slot between two requests, within four cycles. The step:

* reads the entry's payload after every update of earlier requests, with a bypass for a
  same-entry payload write still in flight
* decides the FILL install state and whether to forward from the buffer (section 3.3)
* sets the entry to LANDED, which the next match sees
* sends fwd_valid with the decision to the top, which takes each such pulse.

A request that hits a LANDED entry records its forward or invalidate as a deferred probe. It is
not served from the buffer once the fill has been granted. A landing for an entry that is not
ORDERED is dropped and sets PROTOCOL_ERRORS[1].

Queues, init sweep and BIST
---------------------------

Each bank has an outbound queue of 8 requests and a probe queue of 16 probes, both first in,
first out. Own requests wait in the outbound queue for a network request credit, and the top
pops the head. Probes do not wait behind requests. The probe queue takes probes from snoops and
deferred probes and pushes them to the top against four credits. Its size is derived in section
14, and an overflow sets PROTOCOL_ERRORS[0].

No SRAM is reset. After each reset and after BIST, each bank writes the invalid word to all 8
ways of one set per odd slot, which takes 512 cycles for the 256 sets. During BIST and until the
sweep is done the bank cannot allocate, and snoops get response 0. The BIST engine runs March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) with all-0 and all-1 backgrounds,
on the eight tag SRAMs in parallel and the payload SRAM alongside.


Units
=====

One module is written per file. SRAMs, clock gates and synchronizers sit behind wrappers. The
units of the partition and their planned sizes are given in the following table.

======================  ========================================  ======  ========================================
Unit                    Modules                                   Cells   Function
======================  ========================================  ======  ========================================
Snoop pipeline          corwen_snoop_pipe, corwen_tag_array       5,000   tag read, way compare, parity, response, tag update
Pending table           corwen_pending_table, corwen_payload_ram  15,000  64 entries, 38-bit match in flops, state, payload
Queues                  corwen_out_queue, corwen_probe_queue      3,000   own requests to the arbiter, probes to the L2
BIST and init sweep     corwen_bank_bist, corwen_init_sweep       1,500   March C- of the nine macros, tag initialization
Boundary and registers  corwen_bank, corwen_bank_regs             1,500   port registers, counters, register bus slave
Total                                                             26,000
======================  ========================================  ======  ========================================

The units of the top and their planned sizes are given in the following table.

=================  =======================================  ======  ========================================
Unit               Modules                                  Cells   Function
=================  =======================================  ======  ========================================
Request fan-out    corwen_req_fanout                        1,000   input register, bank select, distribution
Response merge     corwen_rsp_merge                         800     four banks' responses into the fixed slot
Issue arbitration  corwen_issue_arb                         1,500   round robin over banks, request credits
Forward buffer     corwen_fwd_buffer, corwen_buf_ram,       9,000   64 lines, SEC-DED check and correct, data paths
                   corwen_secded_enc, corwen_secded_dec,
                   corwen_l2_path
Register ring      corwen_ring_node, corwen_ring_crossing,  2,500   ring protocol, crossing to clk, registers
                   corwen_regfile
Memory BIST        corwen_mbist_ctrl                        2,000   start and collect for 38 macros, buffer BIST
Clock and reset    corwen_clock_gen, corwen_clock_gate,     200     shift clock generator, domain gates, synchronizers
                   corwen_clock_mux, corwen_sync,
                   corwen_reset_sync
Total                                                       17,000
=================  =======================================  ======  ========================================

PENDING_ENTRIES is a parameter of corwen_bank with a legal range of 32 to 64 (the entry index
has 6 bits in all cases). The plan set 48 and left the final value to the first synthesis, to
bring the partition nearest 26,000 cells within that range but never below 48. The first
synthesis at 48 entries gave 21,648 cells with the flow's yosys and abc, below the estimate, and
64 is the value in range that comes nearest. PENDING_ENTRIES is therefore 64, and the top
instantiates corwen_bank without overriding it. No logic is added to reach a size.


Memories
========

The macros are the kit's fake SRAMs, with a LEF and one typical Liberty view each. They have no
GDS, so DRC and LVS treat them as black boxes. Behavioural models with the LEF pin names are
kept in models/. The macros are given in the following table.

===============  =================  ============  ===========  =============================
Use              Macro              Size (um)     Count        Ports
===============  =================  ============  ===========  =============================
Tag way          fakeram7_256x34    8.93 x 42.0   32 (8/bank)  single port
Pending payload  fakeregfile_64x64  8.36 x 28.0   4 (1/bank)   one read, one write, bit mask
Forward buffer   fakeram7_64x256    33.25 x 46.8  2 (top)      single port
===============  =================  ============  ===========  =============================

Each macro has its signal pins on its west edge, on M4. It is placed with that edge toward its
logic, and mirrored about Y where the logic lies to the east. The clock-to-output time is 218 ps
and the setup time 50 ps in the typical view. Sign-off derates a macro that has only a typical
view by 10%. Timing figures that rest on these views are estimates.


Forward buffer
==============

The forward buffer holds 64 lines. SRAM A (u_ram_a) holds the data of beat 0 and SRAM B
(u_ram_b) that of beat 1, so each SRAM does one write and one read every two cycles at the full
data rate. The SRAMs hold only the 256 data bits. The 10 received check bits and a poison bit of
each beat are kept in flops beside the buffer.

A line is taken from a free list when its beat 0 arrives on net_din, and it is landed (fill_valid
to its bank) when both beats are written. It always goes to the L2 as a FILL, and also to
net_dout as DATA when the landing decision says so. A line with both destinations is read once
per destination. Each beat is checked and corrected with the SEC-DED code as it is read out,
which covers link errors and buffer upsets alike. An uncorrectable or poisoned beat leaves with
its data as stored and a poisoned check code. The line is freed when the SRAM reads for its last
destination are done, and each free returns one net_din line credit. The network's line credits
therefore equal the 64 lines of the buffer.

Lines whose only destination is net_dout are capped to avoid a deadlock between two agents that
each fill their buffer with lines for the other. The top counts the lines owed to net_dout and
raises fwd_cap to the banks when that count plus the landing decisions not yet queued for
read-out reaches 30. While fwd_cap is high, a landing writes the line to the L2 like a fill and
serves the forward by a deferred probe. At most 32 lines ever wait for net_dout.


Resets
======

The core reset rst_n and the ring reset ring_rst_n are asynchronous and active low. Each is
synchronized by two flops into its own clock (u_rst_sync, u_ring_rst_sync) and used as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Each must stay low for
at least two periods of its clock to be seen. No port accepts a transfer while the logic behind
it is in reset.

Core reset alone
----------------

A core reset is a fenced operation. The network and the L2 stop sending to the agent before
rst_n falls. l2_req_ready, l2_din_ready and net_din_credit are gated by rst_n and by the
synchronized reset, so they are 0 from the first cycle in which rst_n is low until the init
sweep after its release has ended, for any pulse of two clk periods or more. The other outputs
go idle when the synchronized reset takes effect. All pending entries, queue contents and buffer
lines are dropped, so the network and the L2 must treat all transactions with the agent as
abandoned. The network request and network data-out credit counters clear.

After release the banks run the init sweep (512 cycles). l2_req_ready rises when the sweep is
done, and the L2 may send from then on. The network may send ordered requests no earlier than 4
cycles after l2_req_ready rises, and grants its request and data-out credits afresh. The agent
issues its 64 net_din line credits, one per cycle, when the sweep ends. The register file is in
the core domain and returns to its reset values, AGENT_ID included, so software writes AGENT_ID
again before the fence is lifted.

Ring reset alone
----------------

A ring reset resets the ring node and the register crossing, and the core keeps running. It is
ring-wide and fenced by the ring master, which is reset with the ring. An access in flight
therefore ends with no response. The ring master sends no flit to the agent until 4 ring_clk
cycles after ring_rst_n rises.

Register crossing
-----------------

Each half of the ring-to-core crossing is reset by both resets, each synchronized into that
half's clock. A core reset reaches the ring side as a sticky flag, so even a pulse shorter than
a ring_clk period is seen. The core half stays in reset until the ring half has been reset, so a
ring reset alone performs no register access again. A ring-side timeout of 64 ring_clk cycles
ends an access that gets no answer. An access therefore never hangs and never reports success
falsely. The outcome of an access that meets a reset is given in the Corwen-CA Interface,
section 8.6.

Both resets
-----------

When both resets are applied, both fences apply and both halves start afresh. The two may be
released in either order. Register accesses start after the ring fence ends and read the
core's reset values until software has written them.


Clocks and modes
================

The clocks are given in the following table. Uncertainty is 30 ps for setup and 8 ps for hold on
every clock.

==================================  =============================================  ======  ====================
Clock                               Source                                         Period  Modes
==================================  =============================================  ======  ====================
clk                                 port clk                                       1.0 ns  func, shift, capture
ring_clk                            port ring_clk, asynchronous to clk             10 ns   func
shift_clk_top                       u_cg_top on clk, pulse at 0 ns                 5 ns    shift
shift_clk_bank0 to shift_clk_bank3  u_cg_bank0 to u_cg_bank3, pulses at 1 to 4 ns  5 ns    shift
==================================  =============================================  ======  ====================

The modes are set by two ports, as given in the following table.

=======  =========  =======  ========================================
Mode     test_mode  scan_en  Clocking
=======  =========  =======  ========================================
func     0          0        all domains on clk at 1.0 GHz, ring domain on ring_clk
shift    1          1        each of the five domains on its own 200 MHz shift clock
capture  1          0        all domains on clk at 1.0 GHz, two pulses per capture
=======  =========  =======  ========================================

Domain clock gates
------------------

Five clock gates (corwen_clock_gate around the kit's integrated clock gate) sit together near the
clock entry. u_cg_top clocks the top's own flops and u_cg_bank0 to u_cg_bank3 drive the clk pins
of the banks. A clock generator (u_clock_gen) on the ungated clk drives their enables from
flops. Its own flops are not scanned. Each bank sees a single clock port, clk, timed at 1.0 ns in
func and capture and at 5 ns in shift.

In func every enable flop has 1 as its next state, so the gates stay open and timed. In shift a
one-hot ring of five flops gives domain k one clk pulse every 5 cycles at offset k, where the top
is domain 0 and bank b is domain b+1. This makes shift_clk_top at 0 ns and shift_clk_bank0 to
shift_clk_bank3 at 1 to 4 ns, 5 ns apart. The stagger spreads the shift current.

Capture controller
------------------

scan_en is synchronized by two flops on clk. During shift the scan_en port itself closes all
five gates as soon as it falls, so that no domain is pulsed with scan_en low while the shift order
runs on for the cycles that the synchronizer and the enable register take. When the synchronized
scan_en falls, the controller keeps all five gates closed. After 4 cycles it opens all five for
two clk cycles, the launch and the capture at 1.0 GHz, and then closes them until the
synchronized scan_en is 1 again. Shift then restarts with the top's phase first.

Ring clock mux
--------------

The ring-domain flops are clocked through a static clock mux (corwen_clock_mux, instance
u_ring_clock_mux) that selects the top's domain clock when test_mode is 1 and ring_clk otherwise.
They shift at 200 MHz in the top's chains and capture at 1.0 GHz, so ring_clk and the ring port
budgets apply in func only.

Functional clock gates
----------------------

Functional clock gates, using the same wrapper with scan_en on the test enable, sit on the
pending entries, the buffer's data registers and each bank's pipeline. Ungated clock power would
take most of the IR budget.


Scan
====

The agent has 80 scan chains, 16 at the top and 16 in each bank, with lengths within 10% of each
other at each level. Every chain lies within one clock domain, so no chain crosses a stagger
phase. The ring-domain flops are stitched into the top's chains. The chains are numbered as given
in the following table.

========  =======  ===============  =============================
Chains    Level    Shift clock      Port bits
========  =======  ===============  =============================
0 to 15   top      shift_clk_top    scan_in[k], scan_out[k]
16 to 31  u_bank0  shift_clk_bank0  scan_in[16+j], scan_out[16+j]
32 to 47  u_bank1  shift_clk_bank1  scan_in[32+j], scan_out[32+j]
48 to 63  u_bank2  shift_clk_bank2  scan_in[48+j], scan_out[48+j]
64 to 79  u_bank3  shift_clk_bank3  scan_in[64+j], scan_out[64+j]
========  =======  ===============  =============================

Chain j of bank b is bank pin scan_in[j] and top port bit 16 + 16b + j. The bank's scan_out pins
are tied to 0 in RTL and driven by the stitched chains after scan insertion.


Floorplan
=========

The floorplan follows the data flow. North-to-south traffic crosses the die, so the top's logic
lies in a horizontal spine across the middle, and the partitions lie above and below it with
their long pin edge on the spine.

Partition outline
-----------------

A partition holds about 26,000 cells. At an average placed cell of about 0.12 um2 in ASAP7 they
take 3,120 um2. Its macros take 3,235 um2, eight tag SRAMs of 375.1 um2 (8.93 x 42.0 um) and one
payload SRAM of 234.1 um2 (8.36 x 28.0 um). At the starting utilization of 56%, cells and macros
need 11,350 um2, which at 1.5:1 is 130.5 x 87.0 um. The height is rounded to 320 rows of 0.27 um
(86.4 um) and the width is 1.5 times that, 129.6 um or 2,400 sites of 0.054 um. The outline of
11,197 um2 is at 56.8% with these estimates, within their accuracy of the 56% target.

The eight tag SRAMs stand upright along the far edge of the partition in four pairs. In each pair
the western SRAM is mirrored about Y, so the two pin edges face a shared channel that holds the
compare and parity logic of those two ways, and neighbouring pairs stand back to back. A margin
of 1.08 um (4 rows) is kept inside the outline, so the SRAMs take 71.4 um of the 127.44 um core
width and leave four channels of 14.0 um. The tag row is 42.0 um deep and leaves a band of about
42 um between it and the pin edge. The pending table with its
38-bit match lies in that band next to the incoming address register, and the payload SRAM sits
beside it with its pins toward it.

The partition has 412 signal pins (193 inputs, 219 outputs), all on its long edge toward the
spine. They are placed on M5, where the 129.6 um edge offers 2,700 tracks at 0.048 um, about one
pin in six tracks. Every input is registered within 10 um of its pin and every output is driven
by a flop, so each path between the top and a bank is flop to flop.

Spine and die
-------------

The spine spans the two partitions and the channel between them, 2 x 129.6 + 8.64 = 267.84 um.
The plan sized it for the top's estimated 17,000 cells at 51.84 um (192 rows), which left about
2.5 um above and below the 46.8 um buffer SRAMs. The top synthesized to 35,455 cells, and in
that spine a trial global route of the placed top overflowed on M2 to M4, because the SRAMs
left almost no room for east-west routing past the data path. The spine is therefore 77.76 um
(288 rows). The top's standard cells (6,790 um2 after placement, scan and repair) then take
38% of the spine's 17,715 um2 beside the buffer SRAMs (3,112 um2). The channel between two
partitions is 8.64 um (160 sites), under the 10 um limit of the Block Implementation
Specification, Floorplan, and holds routing only. An edge margin of 2.16 um (8 rows) surrounds
the core. The sizes are given in the following table.

=================  ====================  ========================================
Object             Size (um)             Place
=================  ====================  ========================================
Partition outline  129.6 x 86.4 (1.5:1)  two north of the spine, two south mirrored about X
Spine (top logic)  267.84 x 77.76        full core width, centre
Channel            8.64                  vertical, between the two partitions of each row
Edge margin        2.16                  all four die edges
Die                272.16 x 254.88       0.069 mm2
=================  ====================  ========================================

The die height is 2 x 86.4 + 77.76 + 2 x 2.16 = 254.88 um and its width 267.84 + 2 x 2.16 =
272.16 um. u_bank0 and u_bank1 are placed north of the spine, west and east, and u_bank2 and
u_bank3 south of it, mirrored about X, so all pin edges face the spine. The lower-left corners
are given in the Corwen-CA Integration Notes.

The two forward-buffer SRAMs sit at the spine's centre with their pins facing each other across
the data path, the western one mirrored about Y. The ring node, registers and BIST controller lie
at the spine's west end beside the ring and test pins, and the clock gates sit near the clock
entry there.

Pins of the top
---------------

The network ports (783 pins) are on the north edge, the L2 ports (678 pins) on the south edge and
the ring, clock, reset and test ports (200 pins) on the west edge. The north and south pins are
on M7, which offers 4,252 tracks at 0.064 um across the die, about one pin in five tracks. The
network pins are spread over the middle 200 um of the north edge, and the L2 pins likewise on the
south edge, about one pin in four tracks. Over the buffer SRAMs alone (110 um) they would take
every other M7 track above the partitions. The west pins lie on M4 within the spine's 77.76 um
span.

Routing layers and power
------------------------

Partitions route on M1 to M6, and their supply pins are M6 straps. The top routes on M1 to M7.
Over a partition only M7, which is vertical, is open to the top, so the north-south buses cross
the partitions on M7. M8 and M9 carry power from a VDD and VSS bump array on a 50 um pitch in a
checkerboard. The top joins the partitions' M6 straps from M8 with via stacks that use M7 only as
landing pads. The top's own grid is M1 and M2 rails, M5 and M6 straps, and M8 and M9. M5 straps
cross the SRAM supply pins on M4.

Inside the partition the M6 straps stand on a 5.4 um pitch and the M5 straps on 2.7 um. The cells'
drop is mostly along the 18 nm rails between M5 pairs, and on a 5.4 um M5 pitch it reached 0.416%
on VSS over the whole partition (run R25). The SRAMs' supply pins are
M4 bars 0.096 um tall on a 1.536 um pitch across the full macro width, and the current of an
SRAM reaches them only through the M5-M4 vias where an M5 strap crosses a bar and the M6-M5 vias
above. On the 5.4 um pitch the payload SRAM had two straps of each rail over it, one of them
outside its bars, and at its Liberty power (5.5 mW) the drop from the M6 pins to it was 0.82% on
VDD and 1.21% on VSS. Each SRAM therefore carries M5 pairs of its own, on a 0.72 um pitch over
the payload SRAM and a 1.08 um pitch over a tag SRAM, joined to every bar below and every M6
strap above. The SRAMs' own share of the drop is then 0.23% at the payload SRAM and 0.06% at a
tag SRAM.

The port registers are placed by the flow before global placement, in the rows along the pin
edge in the order of their pins, and the floorplan check holds each within 10 um of its pin.


Budgets
=======

Port budgets
------------

Each port is registered at the pin, so the external delay of each port group leaves the rest of
the period for the pin wire and the port register. The budgets apply in func and capture, and
the ring's in func only, with a minimum external delay of 0 for hold. They are given in the
following table.

===============  ==============  ============  ===========  ===================
Group            External delay  Clock period  Left inside  Ports
===============  ==============  ============  ===========  ===================
Network address  500 ps          1.0 ns        470 ps       snoop_*, net_req*
Network data     450 ps          1.0 ns        520 ps       net_din*, net_dout*
L2               350 ps          1.0 ns        620 ps       l2_*
Ring             4.5 ns          10 ns         5.47 ns      ring_in*, ring_out*
Scan data        500 ps          5 ns          470 ps       scan_in, scan_out
===============  ==============  ============  ===========  ===================

The time left inside is the period less the external delay and the 30 ps setup uncertainty.
Scan data is timed against shift_clk_top. A bank's chain captures 1 to 4 ns after that phase and
launches 1 to 4 ns after it, so the tightest scan paths (into bank 0, out of bank 3) have 1 ns,
and 470 ps of it is left inside.

SRAM timing
-----------

At the slow corner the tag SRAM's read takes 218 ps plus the 10% derate, 240 ps. With 30 ps of
uncertainty and the capturing flop's setup, about 700 ps of the 1.0 ns period remain for the
8-way compare and parity. Each SRAM input needs about 50 ps of hold at all corners, so room is
kept near the macro pins for about five hold buffers per input.

Routed partition margins
------------------------

Detailed routing takes some nets of the pending table round its congestion, which the global
route estimate does not see. The routed partition is therefore extracted with the platform's
rules, and each cell on a path within 15 ps of its setup limit at the slow corner, and each
driver of a pin over 0.19 ns of slew (95% of the 0.2 ns limit), is swapped to its SLVT flavour,
which has the same layout and keeps every wire. The flow's extraction and sign-off's agreed on
setup to 0.1 ps in runs R25, R27 and R30. The swaps took 85 cells (0.28%) in run R30, against
the 32% that SLVT may take.

Below a clock gate the tree builder's 20 um cluster diameter does not hold, and a leaf can
spread as far as its gated registers. Clock slew on such a leaf is the wire's, so a leaf whose
registers span more than 20 um is split after the tree is built, with a buffer of its own for
the far part.

IR drop
-------

Static IR drop must stay within 3% per rail at 1.25 times the workload power. Static drop scales
with current, so this is 3% / 1.25 = 2.4% at 1.0 times. The drops of the two levels add, so the
2.4% is split as 2.0% for the top (bumps to partition pins and the spine's cells) and 0.4% for
the partition (its pins to its cells). The partition's share is the smaller because its M6 pins
feed it along their whole length.

The snoop storm draws about 100 mW over the 0.069 mm2 die, about 1.4 W/mm2. In a 50 um
checkerboard each rail's bumps are 70.7 um apart and each bump feeds 5,000 um2, which is about
7 mW or 10 mA at 0.7 V. The die holds 30 bump sites, 15 per rail. The top therefore feeds
each bump over its pad footprint, with M8 and M9 straps dense enough to meet 2.0%, and a
top-level IR estimate is run before the outlines freeze. Both workloads are analysed, the snoop
storm and scan shift. SRAM power for IR is 1.5 mW per tag SRAM, 1.2 mW per payload SRAM and
3.0 mW per buffer SRAM, and a tenth of that in shift.


Throughput
==========

The target is at least 30 GB/s of misses at 400 ns latency, measured at the L2 port from l2_req
accepted to the last l2_dout beat taken. By Little's law an entry that carries one 64-byte line
per 400 ns gives 0.16 GB/s, so 30 GB/s needs 30 / 0.16 = 187.5, or 188 entries per agent. The
plan's 48 entries per bank, 192 in all, gave 30.72 GB/s and left each entry only
192 x 64 B / 30 GB/s - 400 ns = 9.6 ns between release and reuse.

With 64 entries per bank the agent has 256, which give 256 x 64 B / 400 ns = 40.96 GB/s. At
30 GB/s each entry may take 256 x 64 B / 30 GB/s = 546.1 ns per miss, which leaves 146.1 ns
outside the 400 ns window, so allocation and release no longer limit the rate. The ordered
stream and l2_dout each carry at most one line every 2 cycles, 32 GB/s, and these ports set the
ceiling instead.

At 30 GB/s the misses take 0.47 G of the 0.5 G ordered slots per second, 94% of the stream.
For this reason a clean victim is replaced without any message on the ordered stream. The
sustained-miss testbench run streams GetS misses over consecutive lines, so the banks take turns,
keeps all entries busy and orders no foreign requests. It prints ``FIGURE miss_gbps``, the
64-byte lines delivered on l2_dout per ns over the steady window, which must be at least 30.


Probe acceptance and probe queue
================================

Probes cannot stall the ordered stream, so the L2 must accept l2_dout beats at a sustained rate.
l2_dout_ready is never low for more than 8 consecutive cycles, and it is low in at most 16
cycles of any 64-cycle window, whatever l2_din is doing. The L2 never makes l2_dout_ready depend
on l2_din_ready or on its own requests.

A bank pushes each probe to the top as a one-cycle pulse with its fields, against PROBE_CREDITS
= 4 credits. The top takes every push into a 4-entry FIFO for that bank, arbitrates the four
FIFOs round robin onto l2_dout, and returns the credit on probe_pop in the first cycle in which
the probe is shown on l2_dout, without waiting for l2_dout_ready. A returned credit can be spent
in the cycle it arrives, so the four credits cover the round trip through the top and one bank
can deliver one probe per cycle. A backlog is held in the bank's 16-entry queue and the top's
4-entry FIFO, 20 probes per bank. A push into a full FIFO breaks the credit rule. It is dropped
and sets PROTOCOL_STATUS[4].

Each ordered request gives at most one probe, and requests arrive at most once every 2 cycles
for all banks together. The worst stall that the acceptance rule allows is 8 cycles low, 1 high
and 8 low. In those 17 cycles at most 9 probes arrive and one beat leaves. The beat after it was
chosen in the first cycle of the stall, before any of those probes arrived, so it may be a
fill's beat 0. The fill's two beats then leave before the waiting probes while one more probe
arrives, and the backlog reaches 10 probes, within the 20 places. The 64-cycle window that
begins with that stall allows no further low cycle in its other 47 cycles. In them probes leave
at one per cycle and arrive at most once every 2 cycles, so the backlog falls by at least one
every 2 cycles and is gone within 20 cycles. Over any window l2_dout_ready is high in at least
48 of 64 cycles against at most 32 probes, so the drain rate exceeds the peak arrival and no
backlog carries over from one stall to the next.

A queue whose head is popped by the top instead drains at most one probe every 2 cycles, the
same as the peak arrival, and a backlog after a stall would never shrink. This is why the bank
and the top exchange credits.


Protocol models
===============

The coherence protocol and the bank pipeline are checked with two Murphi models in model/, built
by rumur and compiled with ``cc -O2 -mcx16``. ``make model`` runs them outside CI and fails on a
violated property, an unreached cover, a missing summary or a run longer than five minutes. Each
model is kept at the smallest size at which requests collide, and idle fields are undefined so
that they do not multiply the states. A message that a state does not expect fails an
assertion. Both models check ownership, data, order and deadlock.

Message model
-------------

model/messages.m follows the messages between agents, their L2s and memory, with two agents and
two lines in most runs. Each agent has a duplicate tag, one pending entry per line, an outbound
queue, a forward buffer, a queue of granted fills, a probe queue and its L2. Requests are
ordered one at a time, and the order-time and forward rules of section 3 are applied at every
agent and at memory together. Memory supplies a line when no response claims it. Data moves
without order, and a line is delivered when its destination has a free buffer line. The landing
step is a separate transition, so requests can be ordered between the arrival of a line and its
landing. Each copy of a line carries one bit that says whether it holds the latest store, which
stands in for a version number without bounding the number of stores.

The model checks that exactly one of memory and the duplicate tags owns each line in the order,
that at most one L2 owns it, that a writable copy has no other valid copy, that every read
returns the latest write, that a duplicate tag agrees with its L2 at rest, that no more lines
wait for net_dout than the cap allows, and that from every state all requests can complete. Its
covers include a buffer forward, a forward held at the cap, each kind of deferred probe, a
use-once fill, a victim waiting for its fill, an overtaken PutM and an upgrade from S that meets
an INV.

It has no timing, so the probe queue depth against the acceptance rule, l2_din stalls and the
response slot are outside it, as are resets, parity and the SEC-DED code. Three agents are run
with one line only, buffers hold at most two lines and each L2 has one set. Its L2 never sends
GetM from O, so the GRANT of section 3.5 is not in the model.

Pipeline model
--------------

model/pipeline.m follows one bank cycle by cycle from the match stage (n+2) to the tag write
(n+5). It holds a pending table of two entries, the payload SRAM, a tag array of one set and two
ways, the landing and release steps, the probe queue, the top's fill queue, l2_dout and an L2
with one state per line. Requests enter at most every second cycle at even offsets, each an own
request of an allocated entry or a foreign GetS or GetM of one of two requesters. fill_valid,
the stalls of l2_dout and fwd_cap are free inputs. Every stage reads the registers as they
stand at the start of its cycle, and an SRAM that is read and written on the same edge returns
the old word.

The model checks that the tag word after the bypass is never stale, that a landing sees the
forward and invalidate of every request ordered before it with the right requester, that a
promised forward is sent from the buffer or released as a probe, that no SHARE, INV_SUPPLY or
INV reaches the L2 before its line, that the tag agrees with the L2 at rest, that at most one
entry matches a line, and that landing and release steps are always taken.

Each line has a fixed way, so victims are left to the message model, and the cap is checked only
there because fwd_cap is a free input. The response encode, the L2 request ID and way in the
payload, the outbound queue, the forward buffer, net_dout and the probe credits of section 14 are
not modelled. Data may land in any cycle after the own request has left the pipeline, earlier
than the 16 cycles that the network allows. Allocation is instantaneous, so the sharing of the
payload write port between allocation and n+4 is not checked. The L2 stalls l2_dout only while
fewer than two probes wait, which bounds the probe queue in place of the acceptance rule.

Results
-------

The runs of ``make model`` are given in the following table. Times are the verifier's own, on
four threads of a shared machine. Each configuration also compiles for about 30 s, and the whole
target took 9 min 20 s.

========================  ====================================  =========  ========  ======
Run                       Size                                  States     Time (s)  Result
========================  ====================================  =========  ========  ======
messages_one_way          2 agents, 2 lines, 1 way, buffer 2    37,463     2         pass
messages_two_ways         2 agents, 2 lines, 2 ways, buffer 2   747,722    44        pass
messages_one_buffer_line  2 agents, 2 lines, 2 ways, buffer 1   529,128    22        pass
messages_three_agents     3 agents, 1 line, buffer 2            13,310     1         pass
pipeline                  2 entries, 2 lines, 2 requesters      1,831,391  95        pass
========================  ====================================  =========  ========  ======

The one-way run has victims, the two-way runs have the two misses per agent that the cap needs,
and the three-agent run has a second foreign request meeting a forwarded entry. With a buffer of
one line the cap is 0, so every forward is served by a probe. The pipeline's stronger liveness
property, every entry released with all queues empty, passed once in 199 s. The target checks
the landing and release steps instead, to stay well inside five minutes.

Each counterexample is kept as a switch in its model, which ``make model`` runs on one thread and
which must fail with its error. They are given in the following table with the testbench run
that replays the case as a directed sequence. Each of these runs passes on the RTL.

========  =========================  ==========================================  ==============
Model     Switch                     Error                                       Testbench run
========  =========================  ==========================================  ==============
messages  FAULT_EARLY_RELEASE        SHARE for a line not owned                  test=probe
messages  FAULT_NO_FORWARD_CAP       deadlock                                    test=fwdcap
messages  L2_UPGRADES_OWNED          memory supplies a line it does not own      test=random,
                                                                                 test=probe
messages  L2_HOLDS_EARLY_PROBE       INV for a line not held in S                test=random,
                                                                                 test=probe
pipeline  FAULT_NO_TAG_BYPASS        tag read returns a stale state              test=landing
pipeline  FAULT_NO_PAYLOAD_BYPASS    landing reads a forward without its         test=landing
                                     requester
pipeline  FAULT_EARLY_RELEASE        SHARE reaches the L2 before the line        test=probe
pipeline  FAULT_NO_RELEASE_FALLBACK  no promise left in a free entry             test=probe
========  =========================  ==========================================  ==============

Findings
--------

The message model found two faults in the protocol as first written. Both are fixed in the
rules above.

GetM from O had no supplier. An L2 whose GetS met no forward holds the line in O, and when its
core stores, it asks for M with a GetM. At the GetM's order time the agent's own tag is O, so no
agent claims the line and the own-request rule only set the tag to M. Either nobody sent data
and the entry waited in ORDERED forever, or memory, seeing no owner, sent its copy. That copy is
stale when the O line is dirty, so the store was made on stale data and the earlier store was
lost. The counterexample is A GetS X, supplied by memory with FILL O, then A GetM X. The fix is
the GRANT of section 3.5, which completes the GetM without data. Writing the line back before
each such GetM would also work, but every store after a read miss would then cost a writeback
and a memory read.

A probe held until a later store lost data. The L2 was bound to complete a store that waits for
a fill before it answers a probe for that line, which is safe only for probes that arrive after
the fill. A probe that arrives while the L2's request is outstanding and before its fill belongs
to a request ordered earlier. In the counterexample B holds X in S and sends GetM. A's GetM X is
ordered first (INV to B), then B's, which A records as a forward. An L2 that holds the INV until
its fill and store are done applies it to the M line it has just received, and the only copy of
the latest store is lost. A held SHARE or INV_SUPPLY would also deadlock, because the fill
depends on its answer. The L2 now applies a probe that arrives before the fill of its line to
the copy it holds at that moment, and only a probe that arrives after a fill waits until the
store that waited for that fill is done.

Decisions
---------

Writing the models fixed the following points, which the rules above left open:

* Memory supplies a line when no response claims it, and the models check this against the
  ownership of memory.
* The entry flops hold the state, the forward and invalidate flags, the served flag and the
  deferred probe kind. They are updated at the end of n+3 from the flops as they stand in n+3.
  The payload holds the own op, the forward's requester, the L2 request ID and the way, and a
  forward is written at the end of n+4. The forward flag stands in for the tag test "still
  owner", and the models check that the two agree. Allocation writes the whole payload word, so
  the requester is cleared.
* The landing step takes an idle match slot t, sets LANDED at the end of t and captures the
  payload read at the end of t. It decides in t+1 from the flops then, with a bypass for a
  same-entry payload write from the decide stage (written at the end of t+1) or from the write
  stage (written at the end of t, on the read's edge). A request is ordered before the landing
  when its n+3 falls in t or earlier.
* The release at fill_done takes the first cycle in which no landing starts, in any match slot.
  It sets the entry RELEASING at the end of that cycle, decides in the next with the same
  bypass, and places the deferred probe in the probe queue behind the probe of any request
  ordered before it. A request whose match found the entry and whose n+3 finds it RELEASING
  follows the tag rules, because the fill is already in the L2. A release confined to idle slots
  would compete with landings for the one slot in two under the snoop storm, and a delayed
  release would let a new request for the line be ordered while the old entry still matches.
* A probe from the tag path enters the probe queue at the end of n+4.
