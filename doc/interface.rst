===================
Corwen-CA Interface
===================

.. sectnum::

Design
======

Corwen-CA connects one L2 to the ordered address network and the data network of a 16-socket
server. It answers each ordered request with a snoop response in a fixed slot, sends the L2's
misses and writebacks to the network, lands their data in a 64-line forward buffer, and delivers
each line to the L2 and, when a later request has taken it, to the next requester. Registers are
reached through a 100 MHz register ring. The protocol, the pipeline and the physical design are
described in the Corwen-CA Specification.


Ports
=====

The ports of corwen_ca are given in the following table. The budget is the external delay at the
port against its clock, used as the maximum input or output delay, with a minimum of 0 for hold.
Network and L2 budgets apply in func and capture, ring budgets in func only, and scan budgets in
shift. In shift and capture the ring ports are timed against the top's domain clock with the
network address budget of 500 ps.

===============  ===  =====  =============  =====  ========  ========================================
Name             Dir  Width  Clock          Edge   Budget    Description
===============  ===  =====  =============  =====  ========  ========================================
clk              in   1      none           west   none      core clock, 1.0 GHz
rst_n            in   1      asynchronous   west   none      core reset, active low
ring_clk         in   1      none           west   none      register ring clock, 100 MHz, asynchronous to clk
ring_rst_n       in   1      asynchronous   west   none      ring reset, active low
snoop_req_valid  in   1      clk            north  500 ps    ordered request valid, never stalled
snoop_req        in   96     clk            north  500 ps    ordered request (section 3.1)
snoop_rsp        out  8      clk            north  500 ps    snoop response in cycle n+8 (section 3.5)
net_req_valid    out  1      clk            north  500 ps    request to the network valid
net_req          out  96     clk            north  500 ps    request to the network (section 3.1)
net_req_credit   in   1      clk            north  500 ps    one-cycle pulse grants one request
net_din_valid    in   1      clk            north  450 ps    data beat from the network valid
net_din          in   288    clk            north  450 ps    data beat (section 3.2)
net_din_credit   out  1      clk            north  450 ps    one-cycle pulse returns one line credit
net_dout_valid   out  1      clk            north  450 ps    data beat to the network valid
net_dout         out  288    clk            north  450 ps    data beat (section 3.2)
net_dout_credit  in   1      clk            north  450 ps    one-cycle pulse grants one line
l2_req_valid     in   1      clk            south  350 ps    L2 request valid
l2_req           in   96     clk            south  350 ps    L2 miss or writeback (section 3.1)
l2_req_ready     out  1      clk            south  350 ps    request taken when valid and ready are high
l2_din_valid     in   1      clk            south  350 ps    beat from the L2 valid
l2_din           in   288    clk            south  350 ps    probe answer or writeback beat (section 3.2)
l2_din_ready     out  1      clk            south  350 ps    beat taken when valid and ready are high
l2_dout_valid    out  1      clk            south  350 ps    beat to the L2 valid
l2_dout          out  288    clk            south  350 ps    fill or probe beat (sections 3.2, 3.3)
l2_dout_ready    in   1      clk            south  350 ps    beat taken when valid and ready are high
ring_in_valid    in   1      ring_clk       west   4.5 ns    ring flit valid
ring_in          in   16     ring_clk       west   4.5 ns    ring flit (section 6)
ring_out_valid   out  1      ring_clk       west   4.5 ns    ring flit valid
ring_out         out  16     ring_clk       west   4.5 ns    ring flit (section 6)
test_mode        in   1      static         west   none      1 in shift and capture
scan_en          in   1      clk            west   2 cycles  1 in shift, synchronized inside
scan_in[15:0]    in   16     shift_clk_top  west   500 ps    top chains 0 to 15
scan_in[31:16]   in   16     shift_clk_top  west   500 ps    u_bank0 chains 16 to 31
scan_in[47:32]   in   16     shift_clk_top  west   500 ps    u_bank1 chains 32 to 47
scan_in[63:48]   in   16     shift_clk_top  west   500 ps    u_bank2 chains 48 to 63
scan_in[79:64]   in   16     shift_clk_top  west   500 ps    u_bank3 chains 64 to 79
scan_out[15:0]   out  16     shift_clk_top  west   500 ps    top chains 0 to 15
scan_out[31:16]  out  16     shift_clk_top  west   500 ps    u_bank0 chains 16 to 31
scan_out[47:32]  out  16     shift_clk_top  west   500 ps    u_bank1 chains 32 to 47
scan_out[63:48]  out  16     shift_clk_top  west   500 ps    u_bank2 chains 48 to 63
scan_out[79:64]  out  16     shift_clk_top  west   500 ps    u_bank3 chains 64 to 79
===============  ===  =====  =============  =====  ========  ========================================

All scan ports are timed against shift_clk_top, so the tester drives and samples the 80 chains
on that one phase, and a bank's chains capture 1 to 4 ns after it. scan_en is static within each
mode, and its tree must settle at every scan flop within 2 clk cycles of a change at the pin, the
shortest time before its synchronized copy acts. test_mode is set before the first clock of a
test and held.


Formats
=======

Request
-------

snoop_req, net_req and l2_req carry 96-bit requests, with the fields given in the following
table.

=======  ========  ========================================
Bits     Field     Meaning
=======  ========  ========================================
[1:0]    op        0 GetS (read, takes ownership), 1 GetM (read for write, takes ownership), 2 PutM (writeback of an owned line), 3 reserved
[8:2]    agent     requesting agent. On l2_req it is ignored, and the agent sends AGENT_ID on net_req.
[16:9]   txn       on snoop_req and net_req the requester's transaction, {bank, entry} for this agent. On l2_req the L2's request ID, returned in the FILL header.
[19:17]  way       L2 way that the miss fills, or that the PutM's victim occupies
[59:20]  addr      PA[45:6]
[95:60]  reserved  driven 0 by the agent, ignored on input
=======  ========  ========================================

Data beat
---------

net_din, net_dout, l2_din and l2_dout carry 288-bit beats, two for a line. The fields are given in
the following table. Bits [287:266] form the 22-bit header.

=========  ======  ========================================
Bits       Field   Meaning
=========  ======  ========================================
[255:0]    data    beat 0 holds line bytes 0 to 31, beat 1 bytes 32 to 63
[265:256]  check   SEC-DED check bits over data (section 3.4)
[266]      beat    0 first, 1 second
[269:267]  type    0 DATA, 1 FILL, 2 PROBE, 3 WB, 4 to 7 reserved
[276:270]  agent   destination or requester agent, by type
[284:277]  txn     destination transaction, by type
[286:285]  state   FILL install state, 0 for other types
[287]      poison  1 when the data is known bad
=========  ======  ========================================

The header fields of each type are given in the following table.

=====  ==============================  =============================  ========================================
Type   agent                           txn                            Ports
=====  ==============================  =============================  ========================================
DATA   requester                       requester's transaction        net_din, net_dout, l2_din (probe answers)
FILL   not used, any value             L2 request ID                  l2_dout
PROBE  requester to supply, 0 if none  requester's transaction, 0 if  l2_dout
                                       none
WB     writer (AGENT_ID)               the PutM's transaction         l2_din, net_dout
=====  ==============================  =============================  ========================================

The FILL install states are 0 I (use the line once and do not install it), 1 S, 2 O (owned
clean) and 3 M. A line arriving on net_din is DATA with agent AGENT_ID and transaction
{bank, entry}.

Probe beat
----------

A probe is one beat on l2_dout with type PROBE, beat 0, state 0 and poison 0. Its agent and txn
name the requester to supply. A WB probe carries AGENT_ID and the PutM's transaction instead,
and a GRANT carries 0 in both. The data field holds PA[45:6] in data[39:0], the probe kind in
data[42:40] and the way in data[45:43]. The other data bits are 0, and the check bits are the
SEC-DED code of the data field. The probe kinds and the L2's answers are given in the following
table.

====  ==========  ========================================
Code  Kind        L2 action
====  ==========  ========================================
0     INV         invalidate the line, no data
1     SHARE       send the line on l2_din as DATA to agent and txn, keep it in S
2     INV_SUPPLY  send the line on l2_din as DATA to agent and txn, then invalidate it
3     WB          send the line on l2_din as WB with agent AGENT_ID and the PutM's txn, invalidate it
4     WB_CANCEL   the PutM lost ownership before it was ordered, drop the writeback, no data
5     GRANT       the GetM from O for this line is complete, install M and keep the data, no data. The L2 finds its request by the line address.
6..7  reserved
====  ==========  ========================================

SEC-DED code
------------

The code is a (266,256) Hamming code with an overall parity bit. Data bit i (0 to 255) sits at
code position p(i), the (i+1)-th integer from 3 upward that is not a power of two, so p(0) = 3,
p(1) = 5, p(2) = 6, p(3) = 7, p(4) = 9 and p(255) = 265. The check bits are:

* check[j] for j = 0 to 8, the XOR of data[i] over all i whose p(i) has bit j set
* check[9], the XOR of all 256 data bits and check[8:0]

On read-out the syndrome s[8:0] is the recomputed check[8:0] XOR the received check[8:0], and q
is the XOR of all 256 data bits and all 10 received check bits. They are decoded as given in the
following table.

==========================  ===================================
Condition                   Result
==========================  ===================================
s = 0, q = 0                clean
q = 1, s = 0                single error in check[9], corrected
q = 1, s = 2^j              single error in check[j], corrected
q = 1, s = p(i) for some i  single error in data[i], corrected
q = 1, s > 265              uncorrectable
s not 0, q = 0              double error, uncorrectable
==========================  ===================================

A corrected beat leaves with the corrected data and correct check bits. An uncorrectable beat,
or one received with poison 1, leaves with its data as stored, poison 1, and the correct code of
that data with check[0] and check[1] inverted, which always decodes as a double error.

Snoop response
--------------

The response to a request valid on snoop_req in cycle n is on snoop_rsp in cycle n+8. In every
other cycle snoop_rsp is 0. The bits are given in the following table.

===  ========  ========================================
Bit  Name      Meaning
===  ========  ========================================
0    shared    this agent keeps a copy after this foreign request, or will when its fill arrives. It is 0 for an own request.
1    owner     this agent supplies the line, for its own PutM writeback data will follow, or its own GetM from O is granted
2    deferred  the supply waits for a line still in flight to this agent (pending hit)
3    own       the request is this agent's own (agent field equal to AGENT_ID)
4    parity    a tag parity error was found in the request's set
7:5  zero
===  ========  ========================================


Port rules
==========

On l2_req, l2_din and l2_dout a transfer takes place in a cycle in which valid and ready are both
high. A sender that raises valid keeps valid and its payload unchanged until the transfer.

Ordered requests
----------------

snoop_req_valid has no ready and the agent takes all requests. Requests come at most once every
2 cycles, and consecutive requests are an even number of cycles apart. An odd spacing is counted
in PROTOCOL_STATUS[0] and the request is still processed. Its outcome is not defined, because
the tag SRAM slots rest on even spacing. For example, a request 3 cycles after another in the
same bank does not read way w of its set when the earlier request writes way w of another set.
A request whose agent field equals AGENT_ID is this agent's own request, and its transaction ID
names the pending entry. A request with the reserved op 3 is ignored and gets response 0. It
sets PROTOCOL_ERRORS[2] of the bank given by its address, counts in that bank's SNOOP_COUNT when
it is foreign, and is not counted in TAG_PARITY_ERRORS. The outcome of each request is given by
the order-time tables of the Corwen-CA Specification, section 3.

Network requests and credits
----------------------------

net_req carries at most one request per cycle, and only against a credit. Each net_req_credit
pulse (one cycle high) grants one request, and the agent's counter holds up to 15, so the network
never has more than 15 grants outstanding. The agent sends agent AGENT_ID and transaction
{bank, entry}, and takes its requests from the four banks' outbound queues in round robin. The
network orders an agent's requests to one set in the order of net_req, which keeps a victim's
PutM ahead of the miss that replaces it.

Network data in
---------------

A line on net_din is beat 0 and then beat 1 in consecutive cycles, with net_din_valid high in
both. The network sends a line only against a line credit, and the agent returns one credit per
net_din_credit pulse. After each core reset the agent issues 64 pulses, one per cycle, when the
init sweep ends. A line's credit is returned when the buffer's SRAM reads for its last
destination are done. Data for a request arrives no earlier than 16 cycles after its order time.
A line sent without a credit sets PROTOCOL_STATUS[1], and a header agent other than AGENT_ID sets
PROTOCOL_STATUS[3]. A line whose header agent is not AGENT_ID is still landed by its txn. After
a line sent without a credit, the credits and later lines are not defined until the next core
reset. The buffer line of a landing that is dropped for an entry that is not ORDERED, and its
credit, are not returned until the next core reset. The check bits and poison bit are kept with
the line and checked at read-out.

Network data out
----------------

A line on net_dout is two beats in consecutive cycles, sent only against a line credit. Each
net_dout_credit pulse grants one line, and the agent's counter holds up to 64. The lines come
from the forward buffer (DATA, checked and corrected) and from l2_din (DATA or WB, passed through
unchanged).

L2 requests
-----------

The L2 sends a GetS or GetM for a miss, naming the way it will fill, and a PutM for an O or M
victim, naming the victim's way. The transaction ID is the L2's own and returns in the FILL
header. A GetM from O that still finds the line in O at its order time is answered by a GRANT
probe and no fill. l2_req_ready is low while the agent is in reset (section 8.5), during the init
sweep and BIST, and when the addressed bank has no free pending entry or a full outbound queue.
It comes from a flop, gated by the reset, and does not depend on l2_req_valid or l2_req in the
same cycle.

L2 data in
----------

l2_din carries probe answers (two DATA beats) and writeback data (two WB beats). The beats of a
line come in order, and the L2 may leave cycles between them. Each line is passed to net_dout
unchanged. After beat 0 is taken, l2_din_ready is low for a cycle, and after beat 1 it stays
low until the line has left on net_dout, so l2_din takes at most one line in 6 cycles. Probes
that need data can come every 2 cycles. The L2 therefore queues the answers that it owes, and
l2_dout_ready must not wait for l2_din (section 5). l2_din_ready is low while the agent is in
reset (section 8.5), during BIST and the init sweep, and may be low in any other cycle.

L2 data out
-----------

l2_dout carries fills (two FILL beats) and probes (one PROBE beat). A FILL header carries the
L2's request ID and the install state. Probes have priority over fills when the next beat is
chosen, except that beat 1 of a fill follows its beat 0 with no probe between them. The beat that
follows a beat held on l2_dout (l2_dout_ready low) is chosen in the first cycle of the hold and
is not chosen again. A probe that reaches the top later waits behind that beat, and also behind
its beat 1 when it is a fill's beat 0. Fills leave in the order of their landing decisions. A
probe for a line never leaves ahead of a fill of the same line.


L2 obligations
==============

The L2 accepts l2_dout beats at a sustained rate. l2_dout_ready is never low for more than 8
consecutive cycles and is low in at most 16 cycles of any 64-cycle window, whatever l2_din is
doing. It never depends on l2_din_ready or on the L2's own requests. The L2 also:

* applies a probe that reaches it before the fill of its line to the copy it holds at that
  moment, and holds only a probe that arrives after a fill until the store that waited for that
  fill is done
* answers probes in the order in which it receives them
* from the cycle its miss is accepted, blocks core hits on the victim way, but keeps the victim's
  data and answers probes for it until the fill arrives
* never has two requests outstanding for one line
* never sends GetS for a line it holds, and sends GetM only from I, S or O
* sends the PutM of an O or M victim on l2_req before the miss that replaces it
* treats all transactions with the agent as abandoned at a core reset
* writes back its O and M lines before the fence of a core reset or of BIST, and holds no line
  after either, because both leave every duplicate tag I


Register ring
=============

The ring carries 16-bit flits on ring_clk, valid only. A packet is three flits in consecutive
cycles, laid out as given in the following table.

====  ==================================
Flit  Contents
====  ==================================
0     {cmd[15:13], hop[12:8], addr[7:0]}
1     data[15:0]
2     data[31:16]
====  ==================================

The commands are given in the following table.

===  ===========  ========================================
cmd  Name         Meaning
===  ===========  ========================================
1    READ         request
2    WRITE        request
4    RSP_OK       response, access done
5    RSP_ERROR    response, the access met a core reset or timed out
6    RSP_BADADDR  response, no register at addr
0    reserved
3    reserved
7    reserved
===  ===========  ========================================

A request with hop not 0 is passed on with hop - 1. A request with hop 0 is for this node. It is
consumed and performed, and a response packet with the same addr and hop 0 leaves on ring_out,
carrying the read data or the written data. The data of an RSP_ERROR or RSP_BADADDR response has
no meaning. Responses and reserved commands pass unchanged. A flit that passes through takes 3
ring_clk cycles. The node starts its own response only at a packet boundary with no passing flit
waiting. Flits that arrive while the response is sent wait behind it and take up to 6 ring_clk
cycles, and the wait changes neither their order nor their content. The ring master keeps at
most one request outstanding per node, and a second request for this node before the core has
answered the first is answered RSP_ERROR.


Registers
=========

Registers are 32 bits wide and sit at aligned byte addresses. The top's registers lie at 0x00 to
0x24, and the eight registers of bank b at ``0x80 + 0x20*b + 4*k`` for k = 0 to 7. Every other
address, unaligned ones included, answers RSP_BADADDR to a read and to a write, and the write
changes no register. A write to a listed register is answered RSP_OK with the written data, also
when the register ignores it.

The access types are given in the following table.

======  ========================================
Access  Meaning
======  ========================================
RO      read only, writes ignored
RW      read and write
WO      write only, reads 0
WC      any write clears the field, whatever its data
W1C     writing 1 to a bit clears it, writing 0 leaves it
RW SC   read and write, and cleared by the logic once used
======  ========================================

In the register tables, Reset is the value read after power-on once the init sweep has ended,
with the agent idle. The Core and Ring columns give what a core reset alone (rst_n) and a ring
reset alone (ring_rst_n) do to each field:

* cleared, the field returns to its reset value
* kept, the field holds the value it had before the reset
* live, the field shows the present state of the logic and reads its reset value once the agent
  is idle again
* fixed, the field always reads the same value

Reserved fields are RO, read 0 and ignore writes.

Top registers
-------------

The top registers are given in the following table.

====  =================  ===========  ======  ======  ==========  =======  =====  ========================================
Addr  Register           Field        Bits    Access  Reset       Core     Ring   Meaning
====  =================  ===========  ======  ======  ==========  =======  =====  ========================================
0x00  ID                 id           [31:0]  RO      0x43410100  fixed    fixed  design ID and version
0x04  AGENT_ID           agent        [6:0]   RW      0           cleared  kept   this agent's ID
0x04  AGENT_ID           reserved     [31:7]  RO      0           fixed    fixed
0x08  CONTROL            mbist_start  [0]     WO      0           fixed    fixed  writing 1 starts memory BIST of all 38 macros, ignored until a BIST in progress is done
0x08  CONTROL            reserved     [31:1]  RO      0           fixed    fixed
0x0C  STATUS             init_done    [0]     RO      1           live     live   every bank has finished its init sweep since the last core reset, and no BIST is in progress
0x0C  STATUS             mbist_busy   [1]     RO      0           live     live   BIST is in progress (section 7.5)
0x0C  STATUS             mbist_done   [2]     RO      0           cleared  kept   the last BIST has ended (section 7.5)
0x0C  STATUS             mbist_fail   [3]     RO      0           cleared  kept   OR of MBIST_FAIL0 and MBIST_FAIL1
0x0C  STATUS             reserved     [31:4]  RO      0           fixed    fixed
0x10  MBIST_FAIL0        fail         [31:0]  RO      0           cleared  kept   bit m set when macro m failed, m = 0 to 31
0x14  MBIST_FAIL1        fail         [5:0]   RO      0           cleared  kept   bit m set when macro 32 + m failed
0x14  MBIST_FAIL1        reserved     [31:6]  RO      0           fixed    fixed
0x18  ECC_CORRECTED      count        [31:0]  WC      0           cleared  kept   corrected beats read out of the buffer
0x1C  ECC_UNCORRECTABLE  count        [31:0]  WC      0           cleared  kept   uncorrectable or poisoned beats read out of the buffer
0x20  FILL_COUNT         count        [31:0]  WC      0           cleared  kept   fills delivered on l2_dout, in lines
0x24  PROTOCOL_STATUS    spacing      [0]     W1C     0           cleared  kept   ordered requests an odd number of cycles apart
0x24  PROTOCOL_STATUS    din_credit   [1]     W1C     0           cleared  kept   a line on net_din without a credit
0x24  PROTOCOL_STATUS    forward_cap  [2]     W1C     0           cleared  kept   the forward cap was exceeded
0x24  PROTOCOL_STATUS    din_agent    [3]     W1C     0           cleared  kept   a net_din header agent other than AGENT_ID
0x24  PROTOCOL_STATUS    probe_fifo   [4]     W1C     0           cleared  kept   a probe pushed into a full FIFO of the top, dropped
0x24  PROTOCOL_STATUS    reserved     [31:5]  RO      0           fixed    fixed
====  =================  ===========  ======  ======  ==========  =======  =====  ========================================

Bank registers
--------------

The registers of each bank are given in the following table, with the addresses of bank 0.

====  =================  ==============  =======  ======  =====  =======  =====  ========================================
Addr  Register           Field           Bits     Access  Reset  Core     Ring   Meaning
====  =================  ==============  =======  ======  =====  =======  =====  ========================================
0x80  BANK_STATUS        init_done       [0]      RO      1      live     live   no init sweep, held BIST start or March test is in progress in the bank
0x80  BANK_STATUS        bist_busy       [1]      RO      0      live     live   a BIST start is held, or the bank's March test or the sweep after it is running
0x80  BANK_STATUS        bist_done       [2]      RO      0      cleared  kept   the bank's March test has ended since the last start that it took
0x80  BANK_STATUS        reserved        [7:3]    RO      0      fixed    fixed
0x80  BANK_STATUS        entries         [14:8]   RO      0      live     live   pending entries in use, 0 to 64
0x80  BANK_STATUS        reserved        [31:15]  RO      0      fixed    fixed
0x84  TAG_PARITY_ERRORS  count           [31:0]   WC      0      cleared  kept   requests that found a tag parity error in their set
0x88  SNOOP_COUNT        count           [31:0]   WC      0      cleared  kept   foreign requests to this bank, reserved ops included
0x8C  PROBE_COUNT        count           [31:0]   WC      0      cleared  kept   probes sent
0x90  FORWARD_COUNT      count           [31:0]   WC      0      cleared  kept   forwards recorded
0x94  ERR_INJECT         inject          [0]      RW SC   0      cleared  kept   1 makes the next tag write of a request store inverted parity. That write clears it, and writing 0 disarms it.
0x94  ERR_INJECT         reserved        [31:1]   RO      0      fixed    fixed
0x98  PROTOCOL_ERRORS    probe_overflow  [0]      W1C     0      cleared  kept   probe queue overflow
0x98  PROTOCOL_ERRORS    landing         [1]      W1C     0      cleared  kept   a landing for an entry not ORDERED, dropped
0x98  PROTOCOL_ERRORS    protocol        [2]      W1C     0      cleared  kept   a reserved op, or a tag word in an unused state
0x98  PROTOCOL_ERRORS    reserved        [31:3]   RO      0      fixed    fixed
0x9C  reserved           reserved        [31:0]   RO      0      fixed    fixed
====  =================  ==============  =======  ======  =====  =======  =====  ========================================

A tag write of a request is made by an own GetS or GetM, an own PutM that hits in O or M, or a
foreign request that changes the state. The init sweep and BIST do not take ERR_INJECT. An own
GetS, or a GetM not granted from O, that takes it leaves its entry ORDERED and its way with bad
parity. A foreign request for that line is still decided by the entry (Corwen-CA Specification,
section 3.3) and also gets the parity bit, so a foreign GetS that records the forward is
answered 0x17.

Counters and flags
------------------

The top's counters wrap from 0xFFFFFFFF to 0, and the banks' counters stop at 0xFFFFFFFF. An
event in the cycle of a clearing write is not counted. A flag raised in the cycle of its
clearing write stays set. ECC counts are made at each read-out, so a line with two destinations
counts twice. A write of 1 to ERR_INJECT in the same cycle as a tag write takes effect after
that write.

Registers and resets
--------------------

Every register is in the core domain. A ring reset alone therefore keeps every field, and the
first access after it, 4 ring_clk cycles after ring_rst_n rises, reads the values from before
the reset. A core reset alone returns the register file and the bank registers to their reset
values, AGENT_ID included. STATUS and BANK_STATUS read 0 from the core reset until the init
sweep ends, and then read 0x00000001. The outcome of a register access that meets a reset is
given in section 8.6.

Memory BIST
-----------

The macros are numbered for MBIST_FAIL0 and MBIST_FAIL1 as given in the following table.

=====================  ================
Macro                  Number
=====================  ================
Bank b, tag way w      9b + w (0 to 35)
Bank b, payload        9b + 8
Forward buffer SRAM A  36
Forward buffer SRAM B  37
=====================  ================

A write of 1 to CONTROL[0] makes the top's controller pulse bist_start to all banks and run its
own March C- on SRAMs A and B. It clears STATUS[2], MBIST_FAIL0 and MBIST_FAIL1, and each bank
clears its own bist_done. Each bank runs its init sweep again right after its own March test.
BIST ends when every March test and every sweep that follows it have ended and every bank takes
allocations again. In that cycle STATUS[0] (init_done) and STATUS[2] (mbist_done) are set,
STATUS[1] (mbist_busy) falls, and MBIST_FAIL0 and MBIST_FAIL1 are written. STATUS[3:0] therefore
reads 0010 from the write until BIST ends and 0101, or 1101 after a failure, once it has ended,
and never 0100. A write during the init sweep after a core reset is taken at once, and each bank
begins its March test when its sweep has ended. A bank answers a register access 2 cycles after
it. An access that gets no answer within 64 ring_clk cycles ends with RSP_ERROR.


Requests that meet
==================

Requests are decided in their global order, the order of snoop_req, and each sees the effect of
every earlier one. This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free. Table references are to the Corwen-CA
Specification, section 3.

Same line
---------

The cases in which this agent holds state for the line are given in the following table. The
earlier request is ordered first.

===============================================  ====================  ========================================
Earlier                                          Later                 Outcome
===============================================  ====================  ========================================
Own GetS or GetM, entry ALLOC (not yet ordered)  foreign request       decided by the tag alone, the entry does not match. The own request takes ownership at its own, later order time.
Foreign GetS                                     own GetM from O       probe SHARE, tag to S, response owner, shared. The GetM then finds S, its entry becomes ORDERED and the line arrives as a FILL in M.
Foreign GetM                                     own GetM from O       probe INV_SUPPLY, tag to I, response owner. The GetM then finds I, its entry becomes ORDERED and the line arrives as a FILL in M.
Own GetM from O, line still O                    foreign request       GRANT, tag to M, response own, owner, entry freed. The later request is decided by the tag in M, and its probe leaves after the GRANT.
Own GetS or GetM, entry ORDERED, no forward      foreign GetS          forward recorded, tag to S, response owner, deferred, shared
Own GetS or GetM, entry ORDERED, no forward      foreign GetM          forward recorded with the invalidate flag, tag to I, response owner, deferred
Entry ORDERED, forward recorded (tag S)          foreign GetS          response shared, nothing recorded
Entry ORDERED, forward recorded (tag S)          foreign GetM          invalidate flag set, tag to I, response 0
Entry ORDERED or LANDED, line taken (tag I)      foreign request       response 0, nothing recorded
Entry LANDED                                     foreign GetS or GetM  response as for ORDERED. The forward or invalidate becomes a deferred probe sent after the fill's last beat, never a buffer forward.
Foreign request                                  foreign request       the later one sees the earlier one's tag state through the tag bypass and its pending-table update. Their probes leave in order.
Own PutM, entry ALLOC                            foreign GetS          probe SHARE, tag to S, response owner, shared. The PutM then finds S and sends WB_CANCEL, response own.
Own PutM, entry ALLOC                            foreign GetM          probe INV_SUPPLY, tag to I, response owner. The PutM then sends WB_CANCEL, response own.
Own PutM, ordered with a hit in O or M           foreign request       tag I, response 0. The writeback data goes to net_dout as WB.
Any                                              foreign PutM          response 0, no change
===============================================  ====================  ========================================

Same set
--------

Requests for different lines of one set meet in the tag SRAM. The outcomes are given in the
following table.

=======================================  =============================  ========================================
Earlier                                  Later                          Outcome
=======================================  =============================  ========================================
Any request writing way w of set s       request to set s, next slot    the later compare uses the written word through the one-entry tag bypass
Any request writing way w of set s       request to set s, later slots  the later request reads the written word from the SRAM
Own miss for X in way w, clean victim Y  foreign request for Y          tag miss, response 0, no probe. The L2 blocks core hits on way w from miss acceptance.
Foreign request for Y, victim in way w   own miss for X in way w        Y decided by the tag. The L2 answers probes for Y until the fill of X arrives.
PutM of an O or M victim Y in way w      own miss for X in way w        the L2 sends the PutM first and the network keeps that order (section 4.2), so the miss finds way w in I
=======================================  =============================  ========================================

Same entry
----------

A foreign request that hits an entry and the landing step of that entry meet in the pending
table. The request matches in cycle n+2 and updates the table at the end of n+3 and the payload
at n+4. The landing step takes place in a cycle in which the match stage is idle, within four
cycles of fill_valid. The order between the two is free, and the outcome of each order is given
in the following table.

==============  ========================================
Landing step    Outcome
==============  ========================================
n+1 or earlier  the match sees LANDED, and the forward or invalidate becomes a deferred probe sent after the fill's last beat
n+2             not possible, the match stage is busy with the request
n+3             the step sees the table update and the forward through the same-entry bypass and serves the forward
n+4             the step sees the payload write in flight through the bypass and serves the forward
n+5 or later    the step reads the written payload and serves the forward
==============  ========================================

The landing step sees the update of every earlier request. Whether a given landing falls before
or after a request depends on the traffic, so data may land in any cycle from n to n+4 of a
hitting request with either outcome. In both, the requester receives the line once. Either the
L2 gets the FILL in S or I and the requester gets DATA from the buffer on net_dout, or the L2 gets
the FILL in O or M followed by a SHARE or INV_SUPPLY probe and supplies the requester itself.

Probe and fill of one line
--------------------------

Deferred probes enter the probe queue only at fill_done, and the entry stays in the table until
then, so a probe does not leave ahead of the fill of its line (section 4.7). A request and the
fill_done of its line meet as given in the following table. The order is free.

===========================  ========================================
Request matches              Outcome
===========================  ========================================
before fill_done is applied  hits the LANDED entry. Its forward or invalidate leaves as a deferred probe after the fill's last beat.
after fill_done is applied   hits the tag, which holds the ordered state. Any probe from the order-time table leaves after the fill's last beat.
===========================  ========================================

A probe ordered while the agent's own request for the line is still in ALLOC was ordered before
that request. It may leave before the fill, which belongs to the later order, and the L2 applies
it to the copy that it holds when the probe arrives.

Resets and traffic
------------------

The outcomes of traffic around a reset of one clock domain are given in the following table.

========================================  ========================================
Case                                      Outcome
========================================  ========================================
Core reset alone, mid-traffic             l2_req_ready, l2_din_ready and net_din_credit are 0 from the first cycle rst_n is low until the init sweep after its release has ended, for any pulse of two clk periods or more. The other outputs go idle when the synchronized reset takes effect, from the fifth cycle after rst_n falls (two synchronizer stages, the reset distribution register and the output register), so responses to requests of the last 8 cycles may be lost. All entries, queues, buffer lines and credits are dropped.
Traffic during a reset or the init sweep  a fence violation. snoop_rsp stays 0 and no transfer is accepted.
First L2 request after a core reset       accepted in the first cycle l2_req_ready is high after the init sweep
First snoop after a core reset            allowed 4 cycles after l2_req_ready rises, answered normally in its slot
First net_din line after a core reset     allowed after the first net_din_credit pulse
First net_req after a core reset          sent after the network's first credit pulse
Ring reset alone, mid-traffic             core traffic goes on unchanged. A register access in progress is abandoned (section 8.6).
First ring access after a ring reset      allowed 4 ring_clk cycles after ring_rst_n rises, performed normally
Both resets                               both fences apply. The releases may come in either order.
========================================  ========================================

Register access and reset
-------------------------

The outcomes of register accesses that meet a reset are given in the following table.

==========================================================  ========================================
Case                                                        Outcome
==========================================================  ========================================
Access under way when the core reset reaches the ring side  RSP_ERROR. The reset reaches the ring side 2 ring_clk cycles after rst_n falls. A write may have been performed before the reset, and the registers read their reset values after it.
Access started after the core reset reached the ring side   waits in the crossing and is performed once the reset has ended, reading reset values, or ends with RSP_ERROR if 64 ring_clk cycles pass first
Core reset pulse shorter than a ring_clk period             as for a longer pulse, because the reset reaches the ring side as a sticky flag
Ring reset during an access                                 the access ends with no response, because the ring master is reset with the ring. A write may have been performed once. After the reset the access is not performed again, and no response from before the reset appears.
No answer within 64 ring_clk cycles                         RSP_ERROR by timeout
Access after the core reset has ended                       performed normally, reading reset values until written
==========================================================  ========================================

An access therefore never hangs and never reports success falsely.

MBIST and traffic
-----------------

Memory BIST is fenced. The network and the L2 stop sending and the agent must be idle, with no
pending entries and no buffer lines, before CONTROL[0] is written, because BIST overwrites the
tag, payload and buffer SRAMs. l2_req_ready is low from the start of BIST until the init sweep
after it ends. Traffic may resume when STATUS shows mbist_done and init_done. BIST changes no
credit. The network keeps its net_din line credits, and the agent keeps its request and data-out
credit counts. net_din_credit pulses not yet issued when BIST starts follow after the init sweep
that ends BIST. A snoop during BIST or the sweep after it gets response 0, and the outcome of
other traffic during BIST is not defined. Register accesses are allowed throughout.

Shared outputs
--------------

Several sources meet at l2_dout, net_dout and net_req. Their order is given in the following
table.

========  =================================  ========================================
Port      Sources                            Order
========  =================================  ========================================
l2_dout   probe and fill beat 0              probe first, unless the fill's beat 0 was chosen before the probe reached the top (section 4.7)
l2_dout   probe and fill beat 1              beat 1 first, directly after its beat 0
l2_dout   fills                              in landing-decision order
l2_dout   probes of one bank                 in queue order
l2_dout   probes of different banks          free (they are for different lines)
l2_dout   probe and fill of one line         fill first
net_dout  buffer forwards and l2_din lines   round robin by line, order between them free. The two beats of a line are consecutive.
net_req   outbound queues of the four banks  round robin, order between banks free. Within a bank, in l2_req acceptance order.
========  =================================  ========================================


Partition ports
===============

The ports of corwen_bank, for integration, are given in the following table. Each input is
registered inside the bank near its pin and each output is driven by a flop.

===============  ===  =====  ========================================
Port             Dir  Width  Meaning
===============  ===  =====  ========================================
clk              in   1      bank clock from the top's bank clock gate
rst              in   1      synchronous reset, active high, synchronized in the top
snp_valid        in   1      an ordered request for this bank, at the pin in cycle n+1
snp_op           in   2      op
snp_own          in   1      agent equal to AGENT_ID, computed in the top
snp_agent        in   7      requesting agent
snp_txn          in   8      requester's transaction
snp_way          in   3      way field
snp_addr         in   38     PA[45:8]
rsp_valid        out  1      response, at the pin 4 cycles after snp_valid (cycle n+5)
rsp_data         out  8      snoop_rsp bits
alloc_valid      in   1      allocate an entry, only when alloc_ready was high in the previous cycle at the pin
alloc_op         in   2      op
alloc_addr       in   38     PA[45:8]
alloc_way        in   3      way
alloc_l2id       in   8      L2 request ID (l2_req txn field)
alloc_ready      out  1      a free entry and outbound-queue space exist, and no init sweep, held BIST start or March test is in progress. An alloc_valid while high is always taken.
out_valid        out  1      outbound queue head valid
out_op           out  2      head request op
out_addr         out  38     head request PA[45:8]
out_way          out  3      head request way
out_entry        out  6      head request entry
out_pop          in   1      the top took the head this cycle. After a pop in cycle t the top ignores the head in t+1.
probe_valid      out  1      one-cycle push of a probe with the fields below, only while the bank holds a credit
probe_kind       out  3      pushed probe kind
probe_addr       out  38     pushed probe PA[45:8]
probe_way        out  3      pushed probe way
probe_agent      out  7      pushed probe agent
probe_txn        out  8      pushed probe transaction
probe_pop        in   1      one-cycle credit return from a flop in the top, one credit per pulse
fill_valid       in   1      a line for fill_entry is written into buffer line fill_line, both beats
fill_entry       in   6      entry
fill_line        in   6      buffer line
fill_done        in   1      l2_dout has taken the last beat of the fill of fill_done_entry
fill_done_entry  in   6      entry
fwd_cap          in   1      level, the lines bound for net_dout have reached the cap threshold
fwd_valid        out  1      landing decision, one-cycle pulse
fwd_line         out  6      buffer line
fwd_entry        out  6      entry
fwd_l2id         out  8      FILL header txn
fwd_state        out  2      FILL install state
fwd_net          out  1      also send the line to net_dout as DATA
fwd_agent        out  7      requester for the net_dout copy
fwd_txn          out  8      requester's transaction for the net_dout copy
csr_valid        in   1      register access, one-cycle pulse, at most one outstanding
csr_write        in   1      write
csr_addr         in   3      register k
csr_wdata        in   32     write data
csr_rvalid       out  1      answer pulse for each access, 2 cycles after csr_valid
csr_rdata        out  32     read data, 0 for a write
bist_start       in   1      pulse, run March C- on the 8 tag SRAMs and the payload SRAM. A pulse during the init sweep is held, and the March begins when the sweep has ended. A pulse while bist_busy is high is ignored.
bist_busy        out  1      a held start, the March or the init sweep after it is in progress. Rises at once on a bist_start pulse that is taken, and falls when that sweep has ended.
bist_done        out  1      level, results valid since the last bist_start that was taken
bist_fail        out  9      fail per macro, [7:0] tag ways, [8] payload
test_mode        in   1      test mode
scan_en          in   1      scan enable
scan_in          in   16     chain inputs, chains stitched by the flow
scan_out         out  16     chain outputs, tied 0 in RTL
===============  ===  =====  ========================================

The top and the bank keep these rules:

* the top sends at most one snp_valid every 2 cycles, and consecutive ones an even number of
  cycles apart
* the top sends at most one fill_valid every 2 cycles to a bank, and fill_done comes at most once
  every 2 cycles
* snp, fill and fwd signals have no backpressure, so the bank takes a landing in a free slot
  within 4 cycles and the top takes each fwd_valid pulse
* a landing for an entry that is not ORDERED is dropped and sets PROTOCOL_ERRORS[1], and a
  fill_done for an entry that is not LANDED is ignored
* the bank holds PROBE_CREDITS = 4 probe credits after rst and pushes a probe only while it holds
  one. The top keeps a 4-entry FIFO per bank and pulses probe_pop in the first cycle in which a
  probe from that bank is shown on l2_dout, without waiting for l2_dout_ready, so one bank can
  deliver one probe per cycle. A push into a full FIFO is dropped and sets PROTOCOL_STATUS[4].
* fwd_cap is raised when the lines owed to net_dout plus the landing decisions not yet queued
  for read-out reach 30
* the bank's clk pin is timed at 1.0 ns in func and capture and at 5 ns in shift
