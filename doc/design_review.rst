=======================
Corwen-CA Design Review
=======================

.. sectnum::

Review table
============

The plan of Corwen-CA was reviewed before design work by reviewers who had no part in it. They
worked concrete cases through it and reported the faults that they could show, each with its
failing case. These are rows F1 to F11. Rows R1 to R8 are further cases that the
specification settles, and rows M1 and M2 are faults that the protocol models found in the
specification as first written. Testbench runs are named by their test argument to
tb/corwen_tb.sv, the Murphi models are run by ``make model``, and the flow checks by their make
target or sign-off command. The model runs are those recorded in the Corwen-CA Specification,
Protocol models. The testbench runs in the table, and test=parity, pass under the sign-off bench
check of both levels (``signoff run --only lock,design,bench`` on signoff/corwen_ca.toml and on
signoff/corwen_bank.toml) on commit 49a2c66. test=random was run with +seed=1 only. Each model
counterexample is replayed as a directed sequence in test=probe, test=landing or test=fwdcap.
The clock generator testbench (``make test-clock-gen``), ``make check-floorplan-bank``,
``make ir-estimate``, the four-state reset simulation (``make reset-xcheck``) and the scan flush
of the placed netlists of both levels (``make scan-flush-bank``, ``make scan-flush-top``) have
also run. The project's checks on the routed databases (``make signoff``'s scripts) ran on
run R41's databases of both levels; the top is not signed off. The findings are given in the following table.

+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| ID   | Failing case                                   | Severity | Fix                                          | Covered by                     | Status                                   |
+======+================================================+==========+==============================================+================================+==========================================+
| F1   | With 400 ns in the network and about 12 cycles | high     | The 400 ns is measured at the L2 port.       | test=miss (FIGURE miss_gbps    | test=miss passed with miss_gbps 32.00.   |
|      | of issue, landing and release, each entry      |          | Entries never drop below 48, clean victims   | against 30, warm L2)           | The run is limited by l2_dout at one     |
|      | turned over in 412 ns and gave 29.8 GB/s,      |          | are replaced without a message, and          |                                | beat per cycle with 256 entries pending, |
|      | short of 30. Ordering every clean eviction     |          | allocation and release fit in 9.6 ns.        |                                | and its mean miss latency is about 502   |
|      | would also have halved the stream's room for   |          |                                              |                                | ns rather than 400 ns.                   |
|      | misses on a warm L2.                           |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F2   | A foreign request records a forward in entry e | high     | The landing is a step of the bank pipeline   | test=landing (data landing in  | pipeline passed (1,831,391 states, 95    |
|      | at n+3 while the landing of e reads the        |          | after every earlier update, with a           | each cycle n to n+4 of a       | s), FAULT_NO_PAYLOAD_BYPASS fails as     |
|      | payload between n+1 and n+3. The landing sees  |          | same-entry bypass and a LANDED state that    | hitting request),              | required. test=landing passed with the   |
|      | the old word, sends the line to the L2 only    |          | later matches see.                           | model/pipeline.m               | FAULT_NO_TAG_BYPASS and                  |
|      | and frees e, so the promised data never        |          |                                              |                                | FAULT_NO_PAYLOAD_BYPASS sequences and a  |
|      | reaches the requester.                         |          |                                              |                                | landing in every cycle around a hitting  |
|      |                                                |          |                                              |                                | request.                                 |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F3   | With an own request at the head of a shared    | high     | Each bank has a separate probe queue, probes | test=storm (net_req_credit     | test=storm passed. test=probe passed,    |
|      | queue waiting for a network credit, probes     |          | go ahead of fills on l2_dout, and an L2      | held at 0, l2_dout_ready low   | including back-to-back probe delivery    |
|      | from snoops every two cycles pile up behind it |          | probe acceptance bound sizes the queue.      | for the full bound),           | from one bank.                           |
|      | and overflow. Round robin with fills on        |          |                                              | test=probe (back-to-back       |                                          |
|      | l2_dout also took one slot in three from       |          |                                              | probes from one bank)          |                                          |
|      | probes.                                        |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F4   | If the entry is freed at the landing decision, | medium   | An entry is freed only when l2_dout has      | test=probe (request for a      | all messages runs and pipeline passed,   |
|      | a request ordered just after it hits the tag,  |          | taken the fill's last beat, and deferred     | landed line while              | FAULT_EARLY_RELEASE fails as required in |
|      | and its probe reaches the L2 two cycles before |          | probes enter the queue at that point.        | l2_dout_ready is low),         | both models. test=probe passed with the  |
|      | the fill's first beat. The L2 answers without  |          |                                              | test=landing (landing around   | FAULT_EARLY_RELEASE sequence, and        |
|      | the line.                                      |          |                                              | the fill's last beat),         | test=landing passed with a landing in    |
|      |                                                |          |                                              | model/messages.m               | every cycle around the fill's last beat. |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F5   | Two agents that each hold 64 landed lines      | medium   | Lines bound only for net_dout hold at most   | test=fwdcap (net_dout_credit   | messages_two_ways and                    |
|      | waiting to be forwarded to the other use up    |          | 32 of the 64 lines. Past the cap a line goes | held at 0 until the cap),      | messages_one_buffer_line passed,         |
|      | all net_din credits. No line can leave and no  |          | to the L2 and its forward is served by a     | model/messages.m (two agents,  | FAULT_NO_FORWARD_CAP deadlocks as        |
|      | credit returns.                                |          | probe.                                       | deadlock)                      | required. test=fwdcap passed with the    |
|      |                                                |          |                                              |                                | FAULT_NO_FORWARD_CAP sequence. At most   |
|      |                                                |          |                                              |                                | 29 lines waited for net_dout (cap 32),   |
|      |                                                |          |                                              |                                | and 15 forwards were served by probes.   |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F6   | In the synchronizer's cycles after rst_n       | high     | A core reset alone is fenced by the network  | test=reset_core,               | test=reset_core and test=reset_ring      |
|      | falls, l2_req_ready still accepts a miss that  |          | and the L2. Ready and credit outputs drop in | test=reset_ring (mid-traffic,  | passed.                                  |
|      | the reset then erases. Snoops arriving during  |          | the first cycle rst_n is low, and credits    | access in the first cycle      |                                          |
|      | the reset go unanswered, and credits granted   |          | are exchanged afresh after release. A ring   | after each reset)              |                                          |
|      | before it are lost or counted twice.           |          | reset is ring-wide and fenced by the ring    |                                |                                          |
|      |                                                |          | master.                                      |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F7   | The tag SRAMs power up with random words, so   | high     | After each reset and after BIST every bank   | four-state reset simulation,   | test=reset_core passed. test=mbist       |
|      | the first request after reset reads unknown    |          | writes the invalid word with good parity to  | test=reset_core (request in    | passed with all 38 macros passing and a  |
|      | tags (X in simulation, false hits or parity    |          | all 2,048 tag words in the odd slots (512    | the first cycle after reset),  | request right after BIST, and an         |
|      | errors in silicon). BIST leaves March patterns |          | cycles), with l2_req_ready low until it      | test=mbist (request right      | injected stuck bit sets exactly that     |
|      | with the same effect.                          |          | ends.                                        | after BIST)                    | macro's fail bit. make mbist-netlist     |
|      |                                                |          |                                              |                                | passed on run R41's routed partition and |
|      |                                                |          |                                              |                                | top (38 macros; the top is not signed    |
|      |                                                |          |                                              |                                | off), and its bad case failed. make      |
|      |                                                |          |                                              |                                | reset-xcheck passed on the RTL and make  |
|      |                                                |          |                                              |                                | reset-xcheck-netlist on the synthesized  |
|      |                                                |          |                                              |                                | netlists of both levels in run R41.      |
|      |                                                |          |                                              |                                |                                          |
|      |                                                |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F8   | The buffer kept only the 256 data bits and     | high     | The received check bits and a poison bit     | test=ecc (single and double    | test=ecc passed.                         |
|      | re-encoded them on the way out, so a beat that |          | stay in flops beside the buffer. Each beat   | errors and poison on lines to  |                                          |
|      | arrived with a double error, or was upset in   |          | is checked and corrected at read-out, and an | the L2, to net_dout and to     |                                          |
|      | the buffer, left with a valid code over bad    |          | uncorrectable one leaves with a poisoned     | both, counters read through    |                                          |
|      | data.                                          |          | code.                                        | the ring)                      |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F9   | A 4 ns core reset pulse clears the core half   | medium   | Each half of the crossing is reset by both   | test=reset_core (3 ns pulse    | test=reset_core passed. test=reset_ring  |
|      | of the ring handshake but is missed on the 10  |          | resets, each synchronized into its own       | mid-access), test=reset_ring   | passed once the crossing was fixed so    |
|      | ns ring clock, so the access is replayed or    |          | clock. A core reset reaches the ring side as | (ring reset mid-access)        | that an access meeting a core reset      |
|      | dropped and the ring sees success. After a     |          | a sticky flag, and an access that meets a    |                                | before it is sent ends with RSP_ERROR.   |
|      | ring reset alone the next access can take the  |          | core reset or times out ends with RSP_ERROR. |                                |                                          |
|      | old acknowledge.                               |          | A ring reset also resets the ring master,    |                                |                                          |
|      |                                                |          | and an access in flight ends with no         |                                |                                          |
|      |                                                |          | response.                                    |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F10  | The storm's 1.7 W/mm2 on a 50 um checkerboard  | high     | The 2.4% is split as 2.0% top and 0.4%       | signoff run --only ir on both  | make ir-estimate gave 1.14% to 1.58%     |
|      | puts about 12 mA on each bump, twice that of   |          | partition. The top feeds each bump over its  | levels in the storm and shift  | before the outlines froze. Sign-off ir   |
|      | an ASAP7 grid that dropped 1.3%, so the top's  |          | pad with dense M8 and M9 straps, functional  | workloads, make ir-estimate    | passes on the partition, 0.235% with the |
|      | drop projects to about 2.7% against its former |          | clock gates cut clock power, and a top-level |                                | SRAMs' Liberty power, and on the top,    |
|      | 1.5% share. The partition's 0.9% share was     |          | IR estimate runs before the outlines freeze. |                                | 1.898% (run R41). The project's own IR   |
|      | several times what its grid needs.             |          |                                              |                                | check passes on both levels at 1.0 times |
|      |                                                |          |                                              |                                | power in run R41: the partition drops    |
|      |                                                |          |                                              |                                | 0.223% (VDD) and 0.169% (VSS) in the     |
|      |                                                |          |                                              |                                | storm and 0.089% and 0.114% in shift,    |
|      |                                                |          |                                              |                                | the top 1.629% and 1.418% in the storm   |
|      |                                                |          |                                              |                                | and 0.758% and 0.820% in shift, so the   |
|      |                                                |          |                                              |                                | levels sum to 1.85% (VDD) in the storm   |
|      |                                                |          |                                              |                                | and 0.93% (VSS) in shift against 2.4%.   |
|      |                                                |          |                                              |                                | The top is not signed off.               |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| F11  | A ring-domain chain on the 10 ns ring_clk      | medium   | In test mode a static clock mux clocks the   | make check-floorplan-bank,     | make stats-bank passed on run R41 with   |
|      | takes 1.8 times as long to load as the top's   |          | ring-domain flops from the top's domain      | make stats-top, make           | 16 chains of 333 to 334 flops, and make  |
|      | other chains, or must be 50% shorter to keep   |          | clock, and they are stitched into the top's  | scan-flush-top                 | stats-top with 16 chains of 678 to 679   |
|      | pace. ring_clk would also be a sixth shift     |          | chains. ring_clk and the ring budgets apply  |                                | flops that hold the ring-domain flops,   |
|      | clock outside the stagger.                     |          | in func only.                                |                                | each chain within one domain. make scan- |
|      |                                                |          |                                              |                                | flush-bank passed on the partition's 16  |
|      |                                                |          |                                              |                                | chains and make scan-flush-top on all 80 |
|      |                                                |          |                                              |                                | chains of run R41's routed databases     |
|      |                                                |          |                                              |                                | (the top is not signed off).             |
|      |                                                |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R1   | A request that hits an entry after its landing | high     | The landing step marks the entry LANDED. A   | test=landing, model/pipeline.m | pipeline passed. test=landing passed     |
|      | step has granted the fill could still ask for  |          | later hit becomes a deferred probe released  |                                | with a landing in every cycle around the |
|      | a buffer forward after the line's destinations |          | at fill_done and is never served from the    |                                | fill's last beat.                        |
|      | were fixed. The forward would be lost or read  |          | buffer.                                      |                                |                                          |
|      | from a freed line.                             |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R2   | An own GetM whose line a foreign GetM takes    | high     | Every own GetM fills the L2 first (state M). | test=probe, model/messages.m   | all messages runs passed. test=probe     |
|      | before it lands could pass the line to the     |          | The forward is a deferred probe after        |                                | passed, including the upgrade GRANT.     |
|      | requester without filling the L2, and the      |          | fill_done, and the L2 completes the waiting  |                                |                                          |
|      | store waiting in the L2 would be lost.         |          | store before it answers the probe.           |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R3   | Several foreign GetS for one line in flight    | medium   | A GetS takes ownership at order time, so     | model/messages.m, test=random  | messages_three_agents passed.            |
|      | would each need a forward from one entry,      |          | each later reader is supplied by the         |                                | test=random passed with +seed=1 only.    |
|      | which holds only one.                          |          | previous one. An entry records one forward   |                                |                                          |
|      |                                                |          | at most.                                     |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R4   | A miss overwrites a clean victim's duplicate   | high     | The L2 is bound to block core hits on the    | model/messages.m, test=random  | messages_one_way passed. test=random     |
|      | tag at its order time, so a later foreign GetM |          | victim way from miss acceptance, and to keep |                                | passed with +seed=1 only.                |
|      | for the victim sends no invalidate while the   |          | the victim's data and answer probes for it   |                                |                                          |
|      | L2 may still serve core hits from the stale    |          | until the fill arrives.                      |                                |                                          |
|      | copy.                                          |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R5   | The ordered stream cannot stall, so an L2 that | high     | L2 acceptance rule (l2_dout_ready low at     | test=storm with l2_dout_ready  | test=storm passed. test=probe passed,    |
|      | holds l2_dout_ready low long enough overflows  |          | most 8 consecutive cycles and 16 in any 64), | at the rule's worst pattern,   | and the probe backlog drained within 18  |
|      | any probe queue.                               |          | with 16-entry probe queues. Each bank pushes | test=probe (drain after the    | cycles after the worst allowed stall.    |
|      |                                                |          | probes against 4 credits into a 4-entry FIFO | worst stall)                   |                                          |
|      |                                                |          | of the top, so it can deliver one probe per  |                                |                                          |
|      |                                                |          | cycle and a backlog drains.                  |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R6   | With five staggered gates, a capture begun     | medium   | The capture controller closes all five gates | test=shift, make test-clock-   | test=shift passed. make test-clock-gen   |
|      | while the one-hot ring is mid-rotation gives   |          | when the synchronized scan_en falls, opens   | gen, make scan-flush-top, make | passed: from the cycle in which scan_en  |
|      | the domains their launch and capture pulses at |          | them together for two clk cycles after 4     | capture-netlist                | falls no gate opens until the capture,   |
|      | different times, so paths between domains are  |          | cycles, and restarts shift with the top's    |                                | all five open together for exactly two   |
|      | not tested at 1 ns.                            |          | phase. During shift the scan_en port itself  |                                | cycles and stay closed until shift       |
|      |                                                |          | closes all five gates as soon as it falls,   |                                | resumes with the top's phase first; a    |
|      |                                                |          | so that no domain takes a shift-order pulse  |                                | copy with three capture pulses and a     |
|      |                                                |          | with scan_en low (commit a7e65d4).           |                                | copy that stops the shift order only on  |
|      |                                                |          |                                              |                                | the synchronized scan_en both fail it.   |
|      |                                                |          |                                              |                                | make scan-flush-top shifts all 80 chains |
|      |                                                |          |                                              |                                | through the five staggered domains on    |
|      |                                                |          |                                              |                                | the netlists (run R34's partition, run   |
|      |                                                |          |                                              |                                | R33's routed top). make capture-netlist  |
|      |                                                |          |                                              |                                | passed at netlist level on run R34's     |
|      |                                                |          |                                              |                                | routed partition with run R33's clock-   |
|      |                                                |          |                                              |                                | tree database and again with its routed  |
|      |                                                |          |                                              |                                | top: every domain took exactly two       |
|      |                                                |          |                                              |                                | pulses (edges 7 and 8) and 127,082       |
|      |                                                |          |                                              |                                | captured register states matched the     |
|      |                                                |          |                                              |                                | synthesized logic; make capture-netlist- |
|      |                                                |          |                                              |                                | bad fails on a gate with one pulse and   |
|      |                                                |          |                                              |                                | on an inverted flop input. Before commit |
|      |                                                |          |                                              |                                | a7e65d4, top, u_bank0 and u_bank1 took a |
|      |                                                |          |                                              |                                | third pulse from the shift order, and    |
|      |                                                |          |                                              |                                | the check failed.                        |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R7   | The top synthesized to 35,455 cells, about     | high     | The spine is 77.76 um (288 rows) and the die | runs R11 and R13, make         | Placed top cells take 38% of the spine.  |
|      | twice the plan's 17,000. In the plan's 51.84   |          | 272.16 x 254.88 um. The partition outline    | ir-estimate                    | IR estimate 1.71% against the top's 2.0% |
|      | um spine the 46.8 um buffer SRAMs left about   |          | and sides are unchanged. The early IR        |                                | (estimate). Top global route: see run    |
|      | 2.5 um above and below for east-west routing,  |          | estimate was run again on the new die.       |                                | R13.                                     |
|      | and a trial global route of the placed top     |          |                                              |                                |                                          |
|      | overflowed by 167,866 gcells on M2 to M4.      |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| R8   | After a core reset, l2_din_ready rose 4 cycles | medium   | l2_din_ready is held low in reset, during    | make reset-xcheck              | reset-xcheck passed (both ready outputs  |
|      | after rst_n, while the 512-cycle init sweep    |          | BIST and during the init sweep, and first    |                                | first high 519 edges after release). The |
|      | was still running, so an L2 that broke the     |          | rises with l2_req_ready.                     |                                | previous RTL fails it.                   |
|      | fence would have had a beat taken where the    |          |                                              |                                |                                          |
|      | interface says that no transfer is accepted.   |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| M1   | An L2 whose GetS met no forward holds the line | high     | A GetM that finds the line in O gets         | model/messages.m switch        | the switch fails as required. The        |
|      | in O and sends GetM to store. At its order     |          | response own and owner, the tag goes to M,   | L2_UPGRADES_OWNED,             | model's L2 never upgrades from O, so the |
|      | time the own tag is O, no agent claims the     |          | and a one-beat GRANT probe (kind 5)          | test=random, test=probe        | GRANT is not modelled there. test=probe  |
|      | line and the tag only goes to M. The entry     |          | completes it without data. The entry is      |                                | passed with the L2_UPGRADES_OWNED        |
|      | waits in ORDERED forever, or memory supplies a |          | freed at once. The L2 sends GetS only for a  |                                | sequence and an upgrade GRANT, and       |
|      | stale copy and the earlier store is lost (A    |          | line it does not hold, and GetM only from I, |                                | test=random passed with +seed=1.         |
|      | GetS X with FILL O, then A GetM X).            |          | S or O.                                      |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+
| M2   | B holds X in S and sends GetM. A's GetM X is   | high     | A probe that reaches the L2 before the fill  | model/messages.m switch        | all messages runs passed with this L2,   |
|      | ordered first (INV to B), then B's, which A    |          | of its line applies to the copy that the L2  | L2_HOLDS_EARLY_PROBE,          | and the switch fails as required.        |
|      | records as a forward. An L2 that holds the INV |          | holds at that moment. Only a probe that      | test=random, test=probe        | test=probe passed with the               |
|      | until its own fill and store are done applies  |          | arrives after a fill waits until the store   |                                | L2_HOLDS_EARLY_PROBE sequence, and       |
|      | it to the M line it has just received, and the |          | that waited for that fill is done.           |                                | test=random passed with +seed=1.         |
|      | latest store is lost.                          |          |                                              |                                |                                          |
+------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+------------------------------------------+

