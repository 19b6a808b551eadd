# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Routed top level of run R51: four partitions around the spine, with the north-south buses on M7](runs/corwen_ca_routed_small.png)

The picture is the top as routed in run R51 (R47's route after two rounds of the ECO),
drawn with the partitions as their abstracts (runs/corwen_ca_routed.png is the full size,
runs/corwen_bank_routed.png the routed partition of R55).

The design is **not signed off** at the top. The RTL of commit 9c8786f repairs four
defects found at the ports (a BIST started during the init sweep never ended, a short
ring reset performed the last register write again, a short core reset let the ready
outputs high after its release, STATUS read 0100 at the end of BIST) and gives the
partition's SRAM setup checks their 10% derate. With that RTL the partition gives
**SIGNOFF PASS** with all 29 checks (run R55, commit 960553c: setup +22.9 ps at SS, hold
+7.3 ps at FF in all three modes, IR 0.273%, 30,104 placed cells), after its ECO gave a
broadcast net of the pending table a buffer at its loads' centre and a repeater, and a
second ECO round read the first round's wires. The top was laid out on the same RTL
against that partition's views (run R55); its state is given below, under what is open.

The last `make signoff` that ran to its end from a clean checkout is run R41, of commit ed5af3a (release 1.0, below): the partition gave SIGNOFF
PASS (28 checks; setup +21.6 ps at SS, hold +5.8 ps at FF, IR 0.235%) and the top SIGNOFF
FAIL with 24 checks passed. Run R53, `make -j5 signoff` from a clean checkout of commit
4ab048f on an empty cache, rebuilt and signed off the partition again with the same figures
(SIGNOFF PASS, 29 checks) and took the top through its detailed route into the first round
of the ECO, where it was stopped at the end of the session.

The top's best figures come from R52, which took R47's routed database (R41's placement
through the tree and routes of commit 5c41156) through two rounds of the ECO of commit
45b1d95. Slack was met at every corner in all three modes (setup +6.5 ps, hold +9.0 ps), and
routing, DRC, LVS, levels, macros, IR and power passed; open are the skew of 16 port
registers over the 50 ps limit at SS (84.6 ps, u_l2_path.stage_data_q[26] late), 19 in
capture mode (the scan-end register before scan_out[7] 108 ps early) and one output port
2.2 ps over the 0.2 ns slew limit (scan_out[70]). R52's build folder did not survive the
machine's replacement, so its report and picture are not in runs/; the picture above and
runs/signoff.csv are R51's. R53 showed that the committed flow no longer builds R47's tree:
since commit 4bd7449 the tree's port register balance also takes the scan-end registers,
and on R53's own route round 1 of the ECO leaves setup at -87.2 ps on u_bank0's scan
window (record R53). Each figure below names its run record and commit, and
runs/burn_down.rst gives each class of miss with its cause and fix.

## Targets and results

The specification's targets against what has been measured so far are given in the
following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | sign-off with the repaired RTL and the SRAMs' setup checks derated: setup +22.9 ps at SS, hold +7.3 ps at FF in all three modes (R55). Before the repair: +21.6 ps and +5.8 ps without that derate | run R55 (commit 960553c); R36 (f913c7b), R39 (bb8f791) and R41 (ed5af3a) |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | sign-off on R52: met at every corner in all three modes, setup +6.5 ps, hold +9.0 ps. R51: output setup -46.3 ps on 4 net_dout ports, hold -26.8 ps at FF. R49 (one ECO round): setup -158.4 ps on 7 endpoints. R41 (clean checkout of ed5af3a): output setup -39.4 ps, hold -36.2 ps at SS | runs R52 (commit 45b1d95), R51 (3ab4fae), R49 (6426567), R41 (ed5af3a) |
| Flat timing, both levels in one session | met in all three modes at SS and FF | fails on R51: func setup -79.3 ps at slow on 13 endpoints (net_dout[112] output) and hold -26.8 ps at fast on 20 (net_dout[3]), capture the same (-78.9 / -26.8 ps); shift passes (setup +43.9 ps on u_bank0's entry_forward[42] scan input, hold +10.5 ps). R41: func setup -54.3 ps and hold -23.5 ps | `make flat-timing` on R51's sign-off extraction (FLAT_TOP_RUN), one corner a session, and in R41 |
| Clock insertion, partition and top | top balanced to the partition | partition: sign-off's clock latency 278.8 ps at SS, clock slew 31.7 ps at TT, port registers within 30.0 ps (R41); top: port registers up to 84.6 ps from the mean at SS with 16 of 1,420 over the 50 ps limit (u_l2_path.stage_data_q[26] late; 59.6 ps at TT, 55.3 ps at FF), 19 of 1,467 over in capture mode (the scan-end register before scan_out[7] 108 ps early); clock slew met (R52; R51: 33 over and 111.0 ps of clock slew, R41: 178 over); 2,547 hold buffers from the tree's repair (R41: 8,832) | runs R52, R51, R47, R41 |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | bench `test=miss`, sign-off R41 at both levels |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels; the partition's port registers within 10 um of their pins (worst 5.6 um) | `make ci` |
| SLVT share | at most 32% of cells | partition 0.94% (284 of 30,104 cells, R55; 0.62% in R41), from the routed database's swaps; top 1.62% after the ECO's swaps (R51 and R52; 0.69% in R41) | `make stats-bank` in R41, `stats-top` on R51 and R52 |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | sign-off: partition 0.235% with the SRAMs' Liberty power, top 1.898%; own check with the specification's SRAM power: partition storm 0.223% VDD / 0.169% VSS, shift 0.089% / 0.114%; top storm 1.629% / 1.418%, shift 0.758% / 0.820%, so the levels sum to 1.85% (VDD) in the storm and 0.93% (VSS) in shift against 2.4% | run R41 (`make ir`) |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 333 to 334 flops; top 16 of 678 to 679 flops, the 64 partition chains straight to their pins; all 80 chains flushed | `make stats-bank`, `stats-top`, `scan-flush-bank`, `scan-flush-top` in R41 |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes on R41's routed partition and top netlists; fails on its two bad inputs | `make mbist-netlist` in R41 |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the synthesized netlists of both levels | `make reset-xcheck`, `reset-xcheck-netlist` in R41 |
| At-speed capture | two clk pulses to every domain, captured state as the logic's next state | passes: every domain pulsed at edges 7 and 8 only, 126,552 register states compared over four patterns, none differs; fails on its two bad inputs | `make capture-netlist`, `capture-netlist-bad` in R41 |
| Register map | every register's reset, write and read back, and both resets alone | passes through the ring at both levels' benches (`test=reset_ring,regmap`) | sign-off bench R41 |
| Bench on netlists | every run passes from random starts and all ones | partition 24 of 24, top 24 of 24 | sign-off gatesim R41 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.87% and 99.84% | `make ci-function` on commit b82b33f (R41: the same) |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%; top 93.3% (28 of 30) and 100% | `make ci-function` on commit b82b33f (R41: top 96.7%) |
| Cells, placed | about 121,000 placed in all | **missed**: 174,361 placed (partition 30,216 four times, top 53,497), 44% over | run R41 |
| Cells, top synthesized | 17,000 estimated; sign-off's bar 25,500 | **missed**: 35,493 cells (about 33,100 without buffers and ties), 2.1 times the estimate; under signoff/pending | `make top-synth` in R54 (commit 9c8786f) |
| Cells, partition synthesized | 26,000 estimated; sign-off's bar 39,000 | 24,139 synthesized, 22,037 logic cells by sign-off's count (buffers and ties aside); 30,104 placed | sign-off in R55 (commit 960553c) |
| Sign-off | SIGNOFF PASS at both levels, all modes | RTL of commit 9c8786f: partition **SIGNOFF PASS**, 29 checks (R55, commit 960553c); top laid out through its detailed route and the first ECO round, not signed off (R55). Earlier RTL: partition SIGNOFF PASS (R41, R48, R53); top not signed off, R52 passed 25 checks and met slack, with clocks (port register skew) and electrical (one pin, 2.2 ps over) open | runs R55, R41, R48, R52, R53 |

## What is closed and what is open

Closed: the specification, interface and review documents (doc/), the two Murphi models
(`make model`), the RTL of both levels at full size, the self-checking bench with twelve
runs, a register-map run and a partition-pin bench, coverage and mutants in CI, the
constraints of both levels in the three modes, the four-state reset check, both levels'
flows to GDS and their hand-off views (`make bank-views`, `top-views`: LEF, Liberty at SS,
TT and FF each written in a session of its own, netlist, GDS, SPEF, SDC), the floorplan
check of the partition, and the project's own checks (chain trace and flush, at-speed
capture, memory BIST on netlists, design statistics, clock tree report, flat timing),
each failing on its bad input. The integration notes give the views, pins, blockages,
supply, clock entry and test setup (doc/integration.rst), and the register map gives
every field with its reset and what each reset alone does (doc/interface.rst).

Closed since the first pass, at the partition with the RTL before commit 9c8786f: everything. Its runs R36, R39 and R41 gave
SIGNOFF PASS with the same figures (IR 0.235%, port registers within 10 um of their pins,
setup, hold and slew met after the routed database's threshold-voltage swaps and buffers,
clocks within 31.7 ps of slew and 30.0 ps of port skew, routing, DRC and LVS with no
violation), and the project's own checks pass on R41's.

At the top: the flow builds against the partition's own views; the detailed route and the
ECO's reroute end with no violation; setup between registers, routing, DRC, LVS,
crossings, levels, macros, IR (1.898%) and power pass at sign-off (R51); the at-speed capture gives every domain exactly
two pulses; the project's scripts other than flat timing pass on R41's databases. `make
signoff` runs from a clean checkout (R41, about four hours; the second ECO round adds about
half an hour) and lists its misses at the end.
Closed since R46 (runs/burn_down.rst): the cause of the 8,832 hold buffers (tree buffers at
the SRAMs' halo edges, moved to their loads), most of the port register skew (179 to 21
over), the SS hold miss and the ECO's disagreement with sign-off (the SDC read before the
parasitics), the scan port windows, R46's clock slew on u_issue_arb.req_q, the SE tie, the
macros check, the global-route repair's stop (GRT-0228) and the flat timing's shift
reading (both corners in one session). Closed since R49: setup between registers (the
land_entry_q paths' hold buffers made plain buffers, the u_bank1/u_bank3 crossing met by
u_cg_bank1 on SLVT), the ECO's blindness to its own new wires (a second round in a session
of its own, clock repeaters timed in the analysis), the scan ports' registers missing
from the ECO's port register list, and 16 of the 17 slew pins.

Open:
- The top on the repaired RTL (R55): global route's repair ended at setup -147.5 ps,
  the partitions' scan inputs in their window (u_bank0/scan_in[2] and the like), which
  the top cannot repair: the port's buffer and the wire to the pin take about 30 ps, and
  the partition's own setup arc from scan_in[2] is 119.7 ps at SS where its other fifteen
  scan inputs lie between -21.7 and 29.7 ps (the partition's hold buffers on that
  path). The ECO's first round delays the capturing partitions' clock gates within their
  launches' slack and read setup -107.5 ps after its changes; its route ended three
  times on pins without access or one marker beside a VDD strap's via stack (record R55).
- The top, not signed off (R52: slack met, 25 checks passed). The classes and their causes
  as far as read (runs/burn_down.rst, records R47 to R52):
  - Port register skew: 16 of 1,420 over at SS, worst 84.6 ps, u_l2_path.stage_data_q[26]
    late, which no leaf of its gate within the ECO's 25 um reach could take; in capture
    mode 19 of 1,467 over, the scan chain's last register before scan_out[7]
    (g_probe_bank[3].g_slot[0].slot_q[7]) early by 108 ps, where the ECO's delay at its pin
    is sized from the func mode's arrivals.
  - Electrical: scan_out[70] at 0.2022 ns of slew at SS, 2.2 ps over.
  - Global route over the moved tree detours nets round the congestion beside the east
    buffer SRAM's pin edge (805,599 um against 746,376), and the detailed route then took
    two hours and ended with 16 markers, which the ECO routes again. The congestion itself
    is not mended.
  - R47 to R52 start from R41's placement, and R52's build folder did not survive the
    machine's replacement (its report, figures for runs/signoff.csv and routed picture are
    lost; runs/ keep R51's). The top's views and the gate-level scripts were not run on R47
    to R52 (on R51: flat timing fails on the net_dout misses that R52 closed and passes in
    shift).
  - The top's views (`make top-views`) are written from R41, which is not signed off.
  - The committed flow's own top (R53) differs from R47's from the tree on: the tree's
    port register balance takes the scan-end registers too (clock_procs.tcl, shared with
    the ECO since commit 4bd7449). Its global route detoured the leaf net
    clkbuf_leaf_25_u_l2_path.skid_clk (398 ps at the fast corner), and round 1 of the ECO
    read setup -87.2 ps on u_bank0's scan window, whose gate u_cg_bank0.u_icg drives the
    partition's clock pin with 180 ps of slew. Its ECO route stopped twice with DRT-1231 on
    pins the round had not touched, and make's retry routed it clean on the third try; round 2's
    analysis ended at setup -52.3 ps, and R53 was stopped in its route.
- Flat timing (`make flat-timing`) on R51: func and capture setup -79 ps on the net_dout
  outputs and hold -26.8 ps (R51's top misses); shift passes. On R41, shift, one corner a
  session: setup -0.8 ps on u_bank0's
  entry_forward[42] scan input and hold -1.4 ps.
- No bench run checks a foreign request that hits a pending entry whose way stored bad
  parity through ERR_INJECT. The design answers a GetS there 0x17, as the Corwen-CA
  Interface, Bank registers, states, and the testbench's reference model still expects
  0x10.
- The ready outputs' reset gating holds them low from the fall of rst_n for a pulse of two
  clk periods whose first edge samples it cleanly. A fall within the setup window of that
  edge, with a pulse of exactly two periods, can leave one edge between the rise of rst_n
  and the synchronized reset; the synchronizer's first stage is not used for the gating,
  because it must feed only its second stage.
- The top's mutant run leaves two survivors: the clock mux's select, and bank 1's
  alloc_ready stuck at 1 in the BIST controller's banks_ready, which no legal input tells
  apart because an idle agent's four banks end BIST in the same cycle. The bench's
  `bist_end` run reads STATUS with ring_clk at 400 MHz, as the register-map run does,
  outside the specification's 100 MHz.
- scan_en must fall with the setup and hold of the clock gates' enable and the scan flops'
  SE to clk, as any synchronous control; no mode of the constraints times that edge,
  because they hold scan_en constant in shift and capture (Corwen-CA Integration Notes,
  Test setup).
- The shift clock generator has no reset and acts on scan_en through a two-flop
  synchronizer, so scan_en must stay low for at least 9 rising edges of clk at power-up
  and each time it falls (Corwen-CA Integration Notes, Test setup). `make capture-netlist`
  holds it low for 9 before its first shift since commit 1d60170 and has not run since;
  its power-up check looks only at the order of the shift pulses.
- Sign-off's LVS well check counts a tap only if its master is in the top's own database,
  so the top uses the partition's LVT tap cell; with another tap master every partition
  n-well reads as untied although the partition's own LVS passes.

## RTL freeze

The RTL was frozen at commit 1ea161b. One change followed, with its reason: commit
a7e65d4 makes the scan_en port close every domain gate during shift, because
`make capture-netlist` failed its pulse rule (top, u_bank0 and u_bank1 took a third pulse
with scan_en low); it touches only the top's clock generator, and the partition's RTL is
unchanged. The figures that stand with the RTL are given in the following table.

| Figure | Value | Run |
|---|---|---|
| Partition outline | 129.6 x 86.4 um (core 127.44 x 84.24 um) | R20 |
| Die | 272.16 x 254.88 um | R21 |
| Partition cells | 24,080 synthesized, 29,522 placed; 24,145 synthesized since SLVT is loaded (as don't-use) for the routed database's swaps; 30,216 placed in R36 and R41 | R20, R36, R41 |
| Top cells | 35,541 synthesized from the RTL of commit a7e65d4; 53,497 placed | `make top-synth`, sign-off (R41) |
| Partition utilization | 65.1% of the core less macros and halos; 73.3% by sign-off's count | `make stats-bank` and sign-off in R41 |
| Top utilization | 48.3% of the core less macros and halos | `make stats-top` on R41 |
| rtl check | passes on both levels' routed netlists | R41 |
| Coverage | partition 100% / 100%, top 99.87% / 99.84% of lines and branches | R41 |

Commit 9c8786f repairs four defects, each with a bench run that fails on the RTL before
it (commit b82b33f, record R54): a BIST start during the init sweep is held until the
sweep ends (the partition's BIST engine and the bank's init flag), BIST ends only once
every bank takes allocations again so that mbist_done and init_done are set together
(the top's BIST controller and request fanout), the ready and credit outputs are also
gated by the synchronized core reset and the unit's reset copy, and the crossing's core
half stays in reset until the ring half has been reset. It touches both levels.

After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.0 is commit ed5af3a (tag `v1.0`), cut from the best routed databases there were
and **not signed off**. One `make signoff` from a clean checkout of that commit (run R41)
gave:

- corwen_bank: SIGNOFF PASS, 28 checks passed.
- corwen_ca: SIGNOFF FAIL, 24 checks passed; record failed (hold -36.2 ps against the
  recorded -15.0 ps); open under signoff/pending: slack (output setup -39.4 ps on
  net_dout[7], hold -36.2 ps at SS and -23.5 ps at FF, shift output -22.9 ps on
  scan_out[75], capture setup -11.1 ps on scan_in[65]), clocks (port register skew 89.1 ps
  at SS with 178 of 1,420 over, clock slew 130.0 ps at TT on 36 pins), electrical (4 pins
  over 0.2 ns at SS, worst u_cg_bank3.u_icg/SE at 0.305 ns) and macros (the abstract read
  without its M6 obstruction).
- Project's scripts: stats, clock-tree, reset-xcheck, scan-flush, mbist-netlist, ir and
  capture-netlist pass with their bad cases failing, except that flat-timing fails (the
  top's misses), and clock-tree-bad and ir-bad did not fail on their bad inputs; both
  were mended after the release (commit 0addd64) and fail again as they must.

`signoff run --release` was not run: it is for a release in which both levels pass, and
the top does not.

## Using the repository

The sign-off tool `signoff` is required (`signoff help`), with the tools of the ASAP7
OpenROAD flow scripts (OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout). `build/` holds every result
and may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the partition flow to global placement with its floorplan check and early sign-off run, the top's early sign-off run, the clock generator's capture check, the four-state reset check |
| `make bench` | the bench at both levels |
| `make model` | the Murphi protocol and pipeline models (rumur) |
| `make bank-place`, `bank-cts`, `bank-route`, `bank-gds`, `bank-views` | the partition's stages and hand-off views |
| `make top-synth`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-gds`, `top-views`, `top-routed-image` | the top's stages (global route and its repair alone with `top-grt`), hand-off views and routed picture |
| `make -j5 signoff` | both levels from a clean checkout, the sign-off command on each, the views and the project's own checks; the build steps run one at a time, and after the top's sign-off its views and four groups of scripts side by side. In R53 the partition was signed off 38 minutes after the start and the top's detailed route ended 3 hours after; R41 took about four hours in all. Each level's ECO route is run again, up to five times, while its stops with DRT-1231 name new pins. It lists every miss and fails at the end |
| `make stats-bank`, `stats-top`, `clock-tree-bank`, `clock-tree-top`, `flat-timing` | SLVT share, utilization and scan chains; clock insertion and skew; flat timing in sta, one corner a session |
| `make top-port-skew` | the top's port register clock arrivals against the mean as sign-off takes them, on a stage's database (`PORT_SKEW_ODB`) with sign-off's, the flow's or the placement's parasitics (`PORT_SKEW_PARASITICS`); a diagnostic |
| `make scan-flush-bank`, `scan-flush-top`, `capture-netlist`, `mbist-netlist`, `reset-xcheck-netlist` | gate-level scan flush, at-speed capture, memory BIST through the ring and four-state reset on the netlists |
| `make ir`, `ir-bad` | static IR of both levels in the storm and shift workloads, from gate-level activity |
| `make check-floorplan-bank`, `ir-estimate`, `test-clock-gen` | the partition's floorplan check, the early top IR estimate, the clock generator's capture check |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | the project's own models of the three SRAMs |
| `tb/` | testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC of each level, all three modes |
| `flow/` | floorplan, power grid, placement, scan and clock scripts per level |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | run table, run records and layout pictures |
| `tests/` | the project's own checks (reset, gate-level) and, in `tests/cases/`, the bad inputs each must reject |
