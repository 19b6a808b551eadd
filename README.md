# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Routed top level of run R55: four partitions around the spine, with the north-south buses on M7](runs/corwen_ca_routed_small.png)

The picture is the top as routed in run R55, after its three ECO rounds, drawn with the
partitions as their abstracts (runs/corwen_ca_routed.png is the full size,
runs/corwen_bank_routed.png the routed partition of R55).

## Status

The figures in this file are those of run R55 unless a row names another run. R55 laid
out both levels with the RTL of commit 9c8786f, which repairs four defects found at the
ports (a BIST started during the init sweep never ended, a short ring reset performed the
last register write again, a short core reset let the ready outputs high after its
release, STATUS read 0100 at the end of BIST) and gives the partition's SRAM setup checks
their 10% derate. The partition was laid out by the flow of commit 960553c. The top ran
its stages through the second ECO round with the flow of commit c043ab7 and its third
round with that of commit a115112, which puts repeaters ahead of slow output ports; a
clean build of a115112 or later runs those repeaters from the first round on, so it does
not repeat R55's rounds exactly. signoff/pending and runs/signoff.csv hold R55's
sign-off figures.

- corwen_bank: **SIGNOFF PASS**, all 29 checks: setup +22.9 ps at SS and hold +7.3 ps at
  FF in all three modes, IR 0.273%, port registers within 36.2 ps, clock slew 47.3 ps.
- corwen_ca: **not signed off**. Its sign-off gives SIGNOFF OPEN: 26 checks passed, and
  every check that fails is on the pending list, with its figures: slack (the
  partitions' scan_in[2] in shift and capture mode at SS, -83.4 and -27.0 ps), clocks
  (port register skew 78.5 ps at SS against 50 ps) and size (33,092 cells against
  sign-off's bar of 25,500).

R55 was run stage by stage on the machine's cache, not as one `make signoff` from a clean
checkout. The last such runs are R53 (commit 4ab048f: the partition signed off, the top
stopped in its ECO at the end of the session) and R41 (commit ed5af3a, release 1.0, run
to its end). Each figure names its run; runs/index.rst lists every run with its record,
and runs/burn_down.rst gives each class of miss of the first full pass (R20, R21) with its
cause and fix.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | met: setup +22.9 ps at SS, hold +7.3 ps at FF in all three modes, the SRAMs' setup checks derated by 10% | sign-off, R55 |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | mode func met at every corner (setup +7.0 ps at SS, hold +6.8 ps at TT and +10.7 ps at FF, output setup +20.8 ps); **missed** in shift mode at SS, -83.4 ps on scan_in[18] to u_bank0/scan_in[2], and in capture mode, -27.0 ps to u_bank3/scan_in[2]: the partition's setup arc from scan_in[2] is 120 ps, where its other scan inputs lie between -21.7 and 29.7 ps | sign-off, R55 |
| Flat timing, both levels in one session | met in all three modes at SS and FF | **fails**: func setup -25.5 ps at SS on 20 endpoints (scan_out[7]), shift setup -89.3 ps on 3 (u_bank0's u_out_queue.head_row[48], behind scan_in[2]), capture setup -26.3 ps on 21 (scan_out[7]); hold met in all three modes at FF; fails on its bad inputs | `make flat-timing` on R55's sign-off extractions |
| Clock insertion, partition and top | top balanced to the partition | partition: latency 273.7 ps at SS, clock slew 47.3 ps at TT, port registers within 36.2 ps; top: partition clk pins 422.6 to 465.5 ps at SS, registers on clk 691.7 to 854.2 ps, clock slew 56.4 ps at TT (limit 60), port register skew **missed**: 78.5 ps at SS with 41 of 1,426 port registers over 50 ps, u_l2_path.din_data_q[223] late | sign-off and `make clock-tree-top`, R55 |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | sign-off's bench, R55, both levels |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels | `make ci` |
| SLVT share | at most 32% of cells | partition 0.94% (284 of 30,104), top 0.81% (427 of 52,960) | `make stats-bank`, `stats-top`, R55 |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | sign-off: partition 0.273%, top 1.823% (VDD) and 1.903% (VSS) at 142.1 mW; own check with the specification's SRAM power: partition storm 0.274% VDD / 0.157% VSS, shift 0.081% / 0.108%; top storm 1.643% / 1.429%, shift 1.015% / 1.224%, so the levels sum to at most 1.92% (VDD, storm) against 2.4%; fails on its bad input | sign-off, `make ir` and `ir-bad`, R55 |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 333 to 334 flops; top 16 of 678 to 679 flops, the 64 partition chains straight to their pins; all 80 chains flushed, and the cut chains fail | `make stats-bank`, `stats-top`, `scan-flush-bank`, `scan-flush-top`, R55 |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes (BIST done, l2_req_ready back 3,147 cycles after the start); fails on its bad inputs | `make mbist-netlist`, `mbist-netlist-bad`, R55 |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the routed netlist (l2_din_ready first high 519 clk edges after the release) | `make reset-xcheck`, `reset-xcheck-netlist`, R55 |
| At-speed capture | two clk pulses to every domain, captured state as the logic's next state | passes: 127,327 registers compared in 5 domains over 4 patterns, none differs; fails on its two bad inputs | `make capture-netlist`, `capture-netlist-bad`, R55 |
| Register map | every register's reset, write and read back, and both resets alone | passes through the ring at both levels' benches (`test=reset_ring,regmap` and the others) | sign-off's bench, R55 |
| Bench on netlists | every run passes from random starts and all ones | partition 24 of 24, top 24 of 24 (synthesized and final netlists) | sign-off's gatesim, R55 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.87% and 99.84% | sign-off, R55 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%; top 93.3% (28 of 30) and 100% | sign-off, R55 |
| Cells, placed | about 121,000 placed in all | **missed**: 173,376 placed (partition 30,104 four times, top 52,960), 43% over | sign-off and `make stats-top`, R55 |
| Cells, top synthesized | 17,000 estimated; sign-off's bar 25,500 | **missed**: 35,487 synthesized, 33,092 by sign-off's count (buffers and ties aside); under signoff/pending | sign-off, R55 |
| Cells, partition synthesized | 26,000 estimated; sign-off's bar 39,000 | 24,139 synthesized, 22,037 by sign-off's count | sign-off, R55 |
| Sign-off | SIGNOFF PASS at both levels, all modes | partition SIGNOFF PASS (29 checks); top not signed off (SIGNOFF OPEN, 26 checks passed; slack, clocks and size open under signoff/pending) | sign-off, R55 |

## What is closed and what is open

Closed: the specification, interface and review documents (doc/), the two Murphi models
(`make model`), the RTL of both levels at full size, the self-checking bench with its
runs, a register-map run and a partition-pin bench, coverage and mutants in CI, the
constraints of both levels in the three modes, the four-state reset check, both levels'
flows to GDS and their hand-off views (`make bank-views`, `top-views`: LEF, Liberty at SS,
TT and FF each written in a session of its own, netlist, GDS, SPEF, SDC), the floorplan
check of the partition, and the project's own checks (chain trace and flush, at-speed
capture, memory BIST on netlists, design statistics, clock tree report, flat timing, IR),
each failing on its bad input. The integration notes give the views, pins, blockages,
supply, clock entry and test setup (doc/integration.rst), and the register map gives
every field with its reset and what each reset alone does (doc/interface.rst).

The four port defects and the partition's SRAM check derate are repaired (commit
9c8786f), each with a bench run that fails on the RTL before it (commit b82b33f). The
partition with that RTL is signed off (R55). At the top, R55 passed routing, DRC, LVS,
equivalence, crossings, structure, macros, levels, IR, power, electrical, bench, gate-level
simulation, coverage and mutants, and the project's scripts on its databases (below).

Open:
- The top's scan windows into the partitions (slack, under signoff/pending): shift mode
  at SS -83.4 ps on u_bank0/scan_in[2] (and a few ps on its scan_in[0] and [1]),
  capture mode -27.0 ps on u_bank3/scan_in[2]. The partition's own setup arc from
  scan_in[2] is 120 ps at SS: seven hold buffers stand between that pin and its chain's
  first register (u_out_queue.head_row[48]), where the other scan inputs' arcs lie
  between -21.7 and 29.7 ps. The top has only its port buffer and the wire to the pin on
  that path, and the ECO delays u_bank0's clock gate only as far as its launches allow
  (about 21 ps left). The mend is in the partition: that chain's first register nearer
  the pin, or its hold buffers sized down, then its views and the top's timing again.
- Port register skew at the top (clocks, under signoff/pending): 78.5 ps at SS,
  41 of 1,426 port registers over 50 ps, the worst on the l2_din data gate
  (u_l2_path.din_data_q[223] late), where no leaf of that gate within the ECO's 25 um
  reach brings a register within the target; the tree itself would have to change.
- The top's size (under signoff/pending): 33,092 cells by sign-off's count against its bar
  of 25,500 and the specification's estimate of 17,000, most of it the forward buffer's
  288-bit data paths; and 173,376 placed cells in all against about 121,000.
- Flat timing (`make flat-timing`, both levels in one session): func and capture setup
  -25.5 and -26.3 ps at SS on scan_out[7], where sign-off's run on the partition's views
  reads +20.8 ps (the flat run read net_dout[112] 33 ps worse than sign-off in R51 too;
  the cause of the difference has not been read), and shift setup -89.3 ps on the
  partition's scan_in[2] path above; hold met in all modes.
- The top's clock tree repair leaves 9,507 hold buffers (`make clock-tree-top`: 3,600
  before registers, 2,572 on scan hops, 1,283 behind input ports, 1,135 at SRAM inputs,
  917 between registers).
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
  holds it low for 9 before its first shift since commit 1d60170 and passed so on R55's
  netlists; its power-up check looks only at the order of the shift pulses.
- Sign-off's LVS well check counts a tap only if its master is in the top's own database,
  so the top uses the partition's LVT tap cell; with another tap master every partition
  n-well reads as untied although the partition's own LVS passes.

## RTL freeze

The RTL was frozen at commit 1ea161b. Two changes followed, each with its reason: commit
a7e65d4 makes the scan_en port close every domain gate during shift, because
`make capture-netlist` failed its pulse rule (top, u_bank0 and u_bank1 took a third pulse
with scan_en low), and touches only the top's clock generator; commit 9c8786f repairs the
four port defects below. The figures that stand with the RTL are given in the following
table.

| Figure | Value | Run |
|---|---|---|
| Partition outline | 129.6 x 86.4 um (core 127.44 x 84.24 um) | R20 |
| Die | 272.16 x 254.88 um | R21 |
| Partition cells | 24,139 synthesized from the RTL of commit 9c8786f, 30,104 placed | sign-off, R55 |
| Top cells | 35,487 synthesized from the RTL of commit 9c8786f, 52,960 placed | sign-off and `make stats-top`, R55 |
| Partition utilization | 73.1% by sign-off's count | sign-off, R55 |
| Top utilization | 48.2% of the core less macros and halos | `make stats-top`, R55 |
| rtl check | passes on both levels' routed netlists | sign-off, R55 |
| Coverage | partition 100% / 100%, top 99.87% / 99.84% of lines and branches | sign-off, R55 |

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
| `make -j5 signoff` | both levels from a clean checkout, the sign-off command on each, the views and the project's own checks; the build steps run one at a time, and after the top's sign-off its views and four groups of scripts side by side. Each level's route stage ends with its ECO on the routed database, in two rounds at the partition and three at the top, each later round in a session of its own; a round whose route stops with DRT-1231 or ends with markers names those pins and is run again, up to five times, while it names new ones. R41, the last run to its end, took about four hours. It lists every miss and fails at the end |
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
