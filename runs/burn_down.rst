Burn-down of the sign-off misses
================================

Each class of miss of the first full pass (runs R20 and R21) is given in the following
tables with its figure before, its cause, the fix and its figure after. A figure after
names its run; a class still open names the next step.

Partition
---------

The partition's classes are given in the following table.

===================  ============================  ============================================  ============================================  ==============================
Class                Before (R20)                  Cause                                         Fix                                           After
===================  ============================  ============================================  ============================================  ==============================
ir                   0.822% VDD, 1.208% VSS        two M5 pairs over the payload SRAM, one of    own M5 pairs over each SRAM, 0.72 um pitch    0.393% (R22), 0.416% (R25),
                     (limit 0.4%)                  its VSS straps 0.02 um off the supply bars;   over the payload SRAM, 1.08 um over a tag     0.281% (R30)
                                                   in R25 the rails between M5 pairs over the    SRAM (commit 4ad136f); cell grid M5 pairs at
                                                   whole partition                               2.7 um (commit 3311838)
port registers       59 of 60 probe, 37 of 52      the global placer pulls each register toward  registers packed along the pin edge before    345 ports, worst 5.6 um (R22)
                     alloc, 11 of 11 BIST beyond   its logic                                     global placement; distance in the floorplan
                     10 um                                                                       check (commit 4ad136f)
global route         converged (R20)               with the registers at the pins the pending    lower adjustments on M2 to M6, no clock non-  converged after 23 extra
                                                   table's fan-out overflowed below way 3        default rule (commit 55dbaca)                 iterations (R22), 10 (R25)
slack                +6.9 ps (R20); -54.2 ps on    routing detours in the pending table that     setup margin 40 ps (R24, withdrawn); SLVT     +27.4 ps setup, +5.5 ps hold
                     one clock-gate enable (R22)   the global-route estimate does not see        swaps on the routed database from its own     (R30); -3.5 ps hold at an SRAM
                                                                                                 extraction (commits f51b699, 3311838); a      input (R32); +21.7 ps setup,
                                                                                                 BUFx2 routed on the routed database before    +4.8 ps hold (R34); +21.6 ps,
                                                                                                 an endpoint short of hold (35aae6b)           +5.8 ps (R36)
clocks               passed (R20); 74.5 ps at 11   leaves below clock gates spread as far as     leaf clusters within 20 um (R24, f51b699);    92.6 ps at 14 pins, port skew
                     pins at TT (R22)              their registers; one register left on a       leaf buffer for a register on a branch        52.2 ps (R30); met: 31.7 ps,
                                                   branch net (R27); leaf buffers below clock    (3f071a3); wide leaves split (a8c56be); far   port skew 29.1 ps (R32, R34),
                                                   gates left near the gate, 22 to 31 um from    registers on buffers of their own (92bd6a5,   30.0 ps (R36)
                                                   their registers, and split buffers at far     withdrawn); far leaf buffers moved to their
                                                   registers lengthening the branch nets (R30)   registers' centre, split buffers as branch
                                                                                                 repeaters (f8fa60a)
electrical           none (R20); 49 pins up to     nets detoured round the pending table; a      slew margin 40% (R24, withdrawn); SLVT swaps  none (R30); 28 pins (R32); 8
                     0.267 ns at SS (R22)          weak driver on a long net; six SRAM clock     of the drivers on the routed database         pins up to 0.2475 ns, SRAM
                                                   buffers and eleven others on one branch net   (f51b699); BUFx4 routed on the routed         clock buffer inputs (R34); R35
                                                   over 73 x 80 um                               database (35aae6b); a branch buffer for the   withdrawn; met: none over 0.2
                                                                                                 SRAM group (R35, withdrawn); a repeater of    ns, worst 0.189 ns (R36)
                                                                                                 the driver's kind on a slow clock branch,
                                                                                                 routed on the routed database (f913c7b)
routing, drc, lvs    passed (R20)                  R25 only: the fill stage's extraction         extraction in a session of its own (commit    pass (R27, R28, R30)
                                                   dropped patches, and a stale KLayout          3311838)
                                                   technology file left SLVT cells out of the
                                                   GDS
===================  ============================  ============================================  ============================================  ==============================

Top
---

The top's classes are given in the following table.

===================  ============================  ============================================  ============================================  ==============================
Class                Before (R21)                  Cause                                         Fix                                           After
===================  ============================  ============================================  ============================================  ==============================
rtl                  3,265 registers unproved      synthesis merged the registered reset copies  each copy a kept register (commit a453be0)    passes (R33)
macros               abstract differs in 10        the top was built against an early abstract   the top is built against the partition's own  open: only the M6 obstruction,
                     layers                        of the partition, whose extent and implant    views (commit 66d09cc), whose obstructions    which the flow takes out on
                                                   layers follow its contents                    cover M1 to M6 over the full area (commit     purpose (R33)
                                                                                                 3311838)
levels               partition open (R20)          partition's own run not PASS                  partition runs R22 to R36                     pass: the partition's R36 gave
                                                                                                                                               SIGNOFF PASS (R37)
slack, setup         -284 ps at snp_addr           early abstract: the partition's registers     registers at the partition's pins (R22),      -36.1 ps at SS on 25
                                                   far from its pins                             views from the routed partition               endpoints, bank to bank
                                                                                                                                               through the arbiter (R33);
                                                                                                                                               -22.6 ps on 21 endpoints into
                                                                                                                                               u_l2_path.l2_dout, -31.2 ps on
                                                                                                                                               one scan output (R37)
slack, hold          -53 ps at FF                  partition outputs into u_l2_path; tree        views of the routed partition, repair at      -21.8 ps at SS on 6 endpoints,
                                                   spread                                        global route in rounds (6be31fc)              an input port (R33); -2.2 ps
                                                                                                                                               at SS on 1 input port, met at
                                                                                                                                               FF (R37)
clocks               port skew 80 ps, slew 168 ps  the partitions' clock gates 135 um from       gates at the pins (commit a89ed63); leaf      partition clk pins within 12
                                                   their pins; the top's port registers clocked  drivers of early port registers delayed one   ps (R33); port skew 134.2 ps,
                                                   up to 134 ps before the mean, the net_dout    buffer a pass, enable delay capped for gates  465 over (R33); open: 120.4
                                                   registers as one gated branch, and an enable  of port registers (dac0551)                   ps, 77 over, registers that
                                                   delay on the gate of the net_din registers                                                  the balance does not count,
                                                   (R33)                                                                                       and clock slew 122.5 ps (R37)
hold buffers         9,553 (R21 scratch build)     tree spread; scan links; R30's views ask 8    gates at the pins, views of the routed        8,254 (R23), 6,005 (R29),
                                                   to 12 ps more hold at the partition inputs    partition; a tree with buffer distance        10,377 (R33), 4,406 inserted
                                                   than R25's                                    limits was worse (R26)                        by the tree's repair (R37)
repair settings      no repair at global route     scan links timed at 1 ns in the flow's mode   five cycles for scan ports and links in the   setup +10.0 ps, hold -8.3 ps
                                                   (R15); in R33 the stock repair's              flow's mode, read again before global route   at global route after two
                                                   legalization moved cells all over the spine,  (commits 66d09cc, ba83e3b, a868737); repair   rounds (R33); +11.1 ps, +15.0
                                                   and its incremental route gave up (GRT-0232)  in rounds with the placed cells locked        ps (R37)
                                                                                                 (6be31fc), each round in a session of its
                                                                                                 own (b2db326); scan outputs in one cycle
                                                                                                 (dac0551)
global route         converged (R21, R23)          horizontal layers beside the buffer SRAMs;    the double spacing taken off the units'       converged after 14 extra
                                                   the tree's double spacing on 592 forward-     gated clock nets, less adjustment on M4 to    iterations (R33); with no
                                                   buffer clock nets (R29: not converged)        M7 at global route (794c0c0)                  overflow (R37)
electrical           786 pins over 0.2 ns at SS    output port buffers beside the registers      port buffers moved to the spine edge below    495 pins at SS, worst 0.587 ns
                                                   that feed them, deep in the spine, driving    their pins and output buffers raised to x4    (R33); open: 213 pins, worst
                                                   across a partition on M7                      before detailed placement (dac0551)           0.286 ns, scan outputs, the
                                                                                                                                               partitions' gate enables and
                                                                                                                                               delay buffer inputs (R37)
routing, drc         83 violations, 53 markers     top wires met the partition's pin-edge metal  full abstract of the routed partition         53 violations, 47 markers
                                                   that the early abstract lacked; in R33 the    (commit 3311838); M5 and M6 straps cut back   (R33); pass: no violation, no
                                                   spine's M5 straps ended 0.1 um above the      to 1.2 um around each partition (dac0551)     marker (R37)
                                                   south partitions' pin edge, over pins, and
                                                   core M6 lay over the mirrored partitions
lvs                  1,500 n-wells without tap, 2  rows beside the partitions; shorts from the   every row of R23's tree database holds a tap  1,556 wells, 1 short (R33);
                     shorts                        early abstract and the routing violations;    (650 rows); the top uses the partition's tap  pass (R37)
                                                   in R33 sign-off counted no tap of the         master (dac0551)
                                                   partition's LVT master, which the top did
                                                   not use
===================  ============================  ============================================  ============================================  ==============================

Since R37, by class (runs R38 to R46; the table above stops at R37):

- **slack, setup.** R38, with port registers counted up to ten levels of logic from a
  port, read -44.6 ps at SS on 12 endpoints (poison_q to net_dout), 66 ps worse than its
  global-route estimate. R39's ECO on the routed database (threshold-voltage swaps on late
  paths) met func setup at +15.6 ps. Left in R41 (``make signoff`` from a clean
  checkout): output setup -39.4 ps on net_dout[7], whose register is among the late port
  registers; R43's earlier port registers took it to -6.3 ps. Shift output -22.9 ps on
  scan_out[75] from u_bank3 and capture setup -11.1 ps from scan_in[65]: the flow times
  scan outputs at func's budget and gives scan inputs five cycles, so neither is repaired.
- **slack, hold.** -15.0 ps at FF on 15 endpoints (R38). R39: -58.1 ps at FF and -43.5 ps
  at SS from the ECO's clock delays on port registers; that part is off from 6cf3fe3.
  R40/R41: -36.2 ps at SS on 79 endpoints (skid_q to the l2_dout registers), which the
  ECO's own extraction of the unchanged database read as met; its swaps of the skid gate
  and registers to SLVT made the miss, and the flow's constraints with sign-off's
  parasitics of the final database give the same -36.2 ps. A second ECO round on the
  changed database (R44, R45) stopped in its analysis. -23.5 ps at FF on 149 scan links.
- **clocks, port skew.** 106.9 ps with 12 of 1,422 over (R38, R37's placement); 256 over
  in R39, where the ECO judged from its own mean; 178 over without that (R40, R41).
  Sign-off's own measure of the placement estimate (``make top-port-skew``) shows the
  port registers below the u_l2_path din and out gates, u_fwd_buffer.u_cg_in and the
  u_req_fanout gates 23 to 41 ps late after the tree, below tree-builder delay buffers,
  where the balance's own measure had called them within 20 ps. Moving those gates up
  the tree (R42) centred them on the estimate but broke the global-route budgets through
  the SDC's reference register, and copies of late leaf drivers in the ECO (R43) made
  396 over through wires the analysis did not see. Open.
- **clocks, slew.** 100.8 ps on 6 pins (R38); 130.0 ps at TT on 36 pins in R41
  (u_issue_arb.req_q[3]). Open.
- **hold buffers.** 3,241 inserted by the tree's repair on R37's placement (R38); 8,832 on
  R39's and R41's placement, cause not traced.
- **electrical.** 190 pins over 0.2 ns at SS (R38); 13 after R39's swaps, stronger port
  drivers and repeaters; 4 in R41, the worst the SE tie of u_cg_bank3.u_icg (0.305 ns),
  left behind when the partition gates move before the tree. The ECO moves a tie whose
  single load is slow to that load (met in R43).

Since R46, by class (runs R47 to R49, on R41's placement with the flow of commits 246579f to
6426567):

- **hold buffers and the tree.** Cause of the 8,832 hold buffers found: the tree builder's
  branch points that fell on the two buffer SRAMs stood at the SRAMs' halo edges, 54 buffers
  over 25 um from their loads. Fix: tree buffers to the centre of their loads at CTS
  (cts.tcl). After: 2,547 hold buffers, setup +24.1 ps and hold +15.3 ps after the tree's
  repair (R47).
- **clocks, port skew.** Fix: the late gates' clock pins one buffer up the tree (R42's
  change), with the global-route repair and the ECO reading the SDC after their parasitics
  so that the budgets' reference register is the one sign-off picks. After: 21 of 1,420
  over at sign-off, worst 109.3 ps (R47), against 179 (R46). Open: the port registers below
  u_l2_path.g_probe_bank[3].g_slot[0] (early) and u_l2_path.din_data_q[259] (late).
- **slack, hold.** Cause of R46's -36.1 ps at SS: the ECO analysis chose the budgets'
  reference register before its extraction, read the miss as met, and swapped the skid
  gate to SLVT. Fix: SDC after the parasitics, no ICG swaps. After: met at SS, -3.0 ps at
  TT and -7.6 ps at FF (R47); hold margin 10 ps in the ECO since (R49).
- **slack, scan ports.** Cause: the flow timed bank 3's scan outputs at func's 350 ps in one
  cycle and the scan inputs to the partitions in five. Fix: sign-off's windows from global
  route on (constraints.tcl). After: shift output and capture input met (R47).
- **macros.** Fix: the partition's M6 obstruction goes back into its master before the
  final database (final_report_pre.tcl). After: pass (R47).
- **global route and detailed route.** The route over the moved tree detoured nets round
  the congestion beside the east SRAM (805,599 um, 952 slew violations before repair), the
  first repair round stopped with GRT-0228 (the rounds routed with other layer adjustments
  than the stage), and the detailed route ended with 16 M7 markers on l2_din[152]. Fixes:
  one set of adjustments (grt_layers.tcl); the ECO routes the marked nets again. After: no
  violation after the ECO (R47). Open: the congestion itself, which made the detailed
  route take two hours.
- **clocks, slew.** R46's 130.1 ps at TT (u_issue_arb.req_q) closed with the tree's buffers
  at their loads; R47 had one detoured leaf net at 591 ps. Fix: the ECO's clock repeater
  takes register clock pins over the data limit (R49).
  After: 135.7 ps at TT on 7 pins and pulse width met, but the repeater took its registers'
  clock 175 ps earlier and setup into them missed by 158.4 ps (R49), since the analysis
  times a repeater's new nets without wire. Open.

Since R49, by class (trials R50 and run R51 on R47's route, with the ECO of commits 4bd7449 to
3ab4fae):

- **ECO judged on its own new wires.** R49's misses at sign-off came from what its one round
  could not see, its own new cells' wires: the flow's extraction of the final database reads
  sign-off's slack in every digit (R50). Fix: the ECO runs in rounds, round 2 in a session of
  its own on round 1's routed database (eco_round.tcl), and the clock repeaters are inserted
  in the analysis ahead of the setup and hold sections, which then see the clock they give.
- **slack, setup into land_entry_q.** Cause: nine HB4xp67 hold buffers on each path, put
  there by global route's repair while the detoured leaf net held the capture clock late;
  R49's repeater took the clock 175 ps earlier (-158.4 ps). Fix: hold buffers on a path that
  misses setup become the plain buffer of their width (HB4xp67 to BUFx4) while hold stays
  above the margin; taking them out stopped the ECO's global route (GRT-0703, R50).
  After: setup between registers met at every corner, +6.7 ps at SS (R51).
- **slack, u_bank1 to u_bank3.** Cause: u_bank1's clock pin arrives 105 ps after u_bank3's,
  and the crossing the other way (u_bank3 to u_bank1) shares that clock, so the two slacks
  sum to what the data paths leave. Fix: the launching partition's clock gate to SLVT, then
  SLVT swaps on the paths that then miss. After: +6.7 ps (R51).
- **clocks, port skew.** Causes: the analysis' port register list stopped after ten cells
  and missed the scan chains' last registers behind a dozen repeaters (slot_q[14] before
  scan_out[7], 108 ps early), and late registers had no fix since R43. Fixes: the list
  passes through buffers; late port registers move to a leaf of their gate nearer the mean;
  early ones get delay buffers at their own pin. After: 33 of 1,420 over, worse than R49's
  21 (R51): round 1 moved 38 registers onto one net_dout leaf, and round 2 gave that leaf's
  35 slow registers one repeater. Next: at most 12 inputs a repeater, moves of at most
  25 um and two a leaf (commit 45b1d95). Open.
- **clocks, slew; electrical.** Fixes: clock repeaters also for register clock pins over the
  clock limit behind SLVT leaf drivers; slew repeaters at input ports and half way along
  wires whose strong driver cannot be raised. After: 1 pin over 0.2 ns (scan_out[70],
  0.2021 ns) where R49 had 17; clock slew 111.0 ps on 24 pins and a fanout of 35, from the
  repeater above (R51). Open.
- **ECO routing.** DRT-1231 (no access point on u_fwd_buffer.in_valid_q/D) stopped the ECO's
  route in R50 and R51; routed again in the same session it ended with 346 markers. Fix: the
  round fails with the pins listed, and make runs it again in a fresh session that takes
  those nets' wires out first. After: both rounds routed with no violation (R51).

Since R51, by class (run R52 on R47's route, with the ECO of commit 45b1d95):

- **slack; clocks, slew; electrical, fanout.** Cause: R51's round 1 moved 38 late port
  registers onto one net_dout leaf, and round 2 gave its 35 slow registers one repeater.
  Fix: a clock repeater takes at most 12 inputs, in groups along x; a late port register
  moves at most 25 um, two to a leaf. After: setup +6.5 ps and hold +9.0 ps at every corner
  in all three modes, clock slew and fanout met (R52). Closed; the slack row left
  signoff/pending.
- **clocks, port skew.** After: 16 of 1,420 over at SS, 84.6 ps (R52; R51: 33), the worst
  u_l2_path.stage_data_q[26] late with no leaf of its gate within 25 um to take it; in
  capture mode 19 of 1,467, the scan-end register g_probe_bank[3].g_slot[0].slot_q[7] 108 ps
  early. Open: the late register needs a leaf of its own or a nearer one; the early one's
  arrival in capture mode is not what the ECO's delay at its pin was sized from.
- **electrical, slew.** After: scan_out[70] at 0.2022 ns at SS, 2.2 ps over (R52). Open.
- **ECO routing.** R52 had the two pins of the earlier DRT-1231 stops in its access lists
  from the start and routed both rounds with no violation and no rerun. On R53's own route
  round 1 stopped on another pin (u_l2_path.net_dout[130]/D) and was run again by the retry
  of commit 3ab4fae; a fixed list of pins does not carry over from one route to another.

Since R52, the committed flow from a clean checkout (run R53, commit 4ab048f):

- **clocks, tree.** The tree's port register balance now reads the ECO's list, which takes
  the scan-end registers (1,454 balanced, 182 delay buffers, 2,556 hold buffers; R47:
  1,452, 178, 2,547), and the top differs from R47's from there on. Its global route
  detoured the leaf net clkbuf_leaf_25_u_l2_path.skid_clk (398 ps at the fast corner, hold
  -85.3 ps at skid_bank_q[0]); round 1 of the ECO gave it a repeater and made the hold
  buffers on its paths plain. Open: round 1 reads setup -87.2 ps on u_bank0's scan window
  (u_cg_bank0.u_icg drives the partition's clock pin with 180 ps of slew); the run was
  stopped in round 1's third try, after DRT-1231 on two pins the round had not touched.
