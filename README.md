# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Placed top level: four partitions around the spine with the two buffer SRAMs](runs/corwen_ca_place_small.png)

The design is **not signed off**. The partition, rebuilt with its own M5 straps over
each SRAM and its port registers at the pins (run R22, commit 55dbaca), is routed with no
violation and now meets the partition's IR limit (0.393%), but its sign-off run ends
SIGNOFF FAIL on three classes, each in signoff/pending: one clock-gate enable 54 ps late,
clock slew on 11 pins and slew on 49 pins, all where detailed routing detours through
the pending table. A repair of the routed database (commit c3b9595) and wider flow
margins (run R24) both failed and were withdrawn. The top is being rebuilt from the
frozen RTL against R22's views (run R23: placed, clock tree built, global route
converged); its last sign-off run is R21's, from an older RTL and an early abstract.
Each figure below names the run record (runs/index.rst) and the commit it comes from;
runs/burn_down.rst gives each class of miss with its cause and fix.

## Targets and results

The specification's targets against what has been measured so far are given in the
following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | sign-off: setup -54.2 ps at SS on one clock-gate enable, hold +3.1 ps at FF (R22); +6.9 / +11.8 ps in R20 before the port registers moved | run R22 (commit 55dbaca) |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | sign-off with the partition's views: setup -284 ps at SS (48 endpoints, request fan-out to the partitions), hold -53 ps at FF (up to 685 endpoints); flat timing across both netlists: setup -2.2 ps, hold -91.4 ps at FF | run R21 (top from R15, partition R18) |
| Clock insertion, partition and top | top balanced to the partition | partition 277.6 ps at SS, 160.3 ps at FF (sign-off R22), port registers within 27.1 ps at SS; top after the tree: registers 662.7 to 828.7 ps at SS, partition clk pins 439.6 to 501.8 ps, so partition registers at 717 to 779 ps (R23); the partition's clocks check fails on 11 pins at 74.5 ps slew (R22) | `make clock-tree-bank` run R22, `clock-tree-top` run R23 |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | bench `test=miss` (commit 5132d81) |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels | `make ci` |
| SLVT share | at most 32% of cells | 0% at both routed levels (ASAP7_USE_VT has no SLVT) | `make stats-bank` run R20, `stats-top` run R21 |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | partition: sign-off 0.368% VDD / 0.393% VSS with the SRAMs' Liberty power (R22; 0.822% / 1.208% in R20); own check with the specification's SRAM power, storm 0.300% / 0.297%, shift 0.236% / 0.240% (R20, not yet run on R22); top routed: storm 1.605% / 1.393%, shift 0.767% / 0.692%, sign-off 1.03% / 0.67% (R21) | sign-off runs R22, R21; `make ir-bank-storm ir-bank-shift` run R20; `make ir-top-storm ir-top-shift` run R21 |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 333 to 334 flops (R20), top 16 of 677 to 678 flops (R21); every chain flushed in gate-level simulation of the final netlists | `make stats-bank`, `scan-flush-bank` run R20; `stats-top`, `scan-flush-top` run R21 |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes on both levels' final netlists (168,095 cells, 38 macros, three BIST passes) | `make mbist-netlist` run R21 |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the final netlists | `make reset-xcheck`; `reset-xcheck-netlist` run R21 |
| Bench on netlists | every run passes from random starts and all ones | final netlists: partition 24 of 24, top 24 of 24 (sign-off gatesim) | runs R20, R21 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.87% and 99.84%, no exclusions | `make ci` (commit 0f897de), run R21 |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 (29 with its pin bench) and 20 of 20; top 29 of 30 and 20 of 20 | `make ci` (commit 0f897de), run R21 |
| Cells | about 121,000 placed in all | 120,980 over both levels by sign-off's count (top 51,275 placed); partition 29,522 placed and 24,080 synthesized | runs R21, R20 |
| Sign-off | SIGNOFF PASS at both levels, all modes | partition: SIGNOFF FAIL, 25 checks pass, slack, clocks and electrical open (R22). Top: SIGNOFF FAIL, 18 checks passed (R21); rtl, macros, routing, drc, lvs, slack, clocks, electrical and levels open, rebuild R23 in progress. Each miss is in signoff/pending | runs R22, R21 |

## What is closed and what is open

Closed: the specification, interface and review documents (doc/), the two Murphi models
(`make model`), the RTL of both levels at full size, the self-checking bench with twelve
runs and a partition-pin bench, coverage and mutants in CI, the constraints of both
levels in the three modes, the four-state reset check, both levels' flows to GDS and
their hand-off views (`make bank-views`, `top-views`: LEF, Liberty at SS, TT and FF each
written in a session of its own, netlist, GDS, SPEF, SDC),
the floorplan check of the partition, and the project's own checks (chain trace and
flush, memory BIST on netlists, design statistics, clock tree report, flat timing), each
failing on its bad input.

Closed since the first pass: the partition's IR drop in sign-off (R22), its port
registers within 10 um of their pins (placed by script, held by the floorplan check,
which fails on a moved register), and the top's flow (built against the partition's own
views in `make signoff`, repair at global route with the flow mode's scan constraints).

Open:
- The partition's sign-off (R22): setup -54.2 ps on one clock-gate enable, clock slew
  74.5 ps at TT on 11 pins, and 49 pins over 0.2 ns of slew, all on nets that detailed
  routing takes round the pending table, which global route clears only with raised
  capacities. Neither a repair of the routed database nor wider margins (R24) helped;
  the routing demand of the pending table is the next step.
- The top: rebuild R23 against R22's views has reached global route; its route, GDS,
  sign-off and views are still to come. Its tree puts the partitions' registers within
  the top's own spread (166 ps at SS), which is not yet balanced across the gated
  branches; 8,254 hold buffers after the tree (R21's scratch build: 9,553).
- The project's own checks (flat timing, scan flush, reset, statistics, IR of both
  levels, memory BIST) have not been run on R22 and R23; their last results are R20's
  and R21's.
- The shift clock generator has no reset; after power-up scan_en must be low for 8 clk
  cycles before the first shift (Corwen-CA Integration Notes, Test setup).
- `make signoff` stops at a level whose sign-off run has a miss that signoff/pending does
  not list, before that level's views.

## RTL freeze

The RTL is frozen at commit 1ea161b, the last commit to change rtl/. The figures that
stand with it are given in the following table.

| Figure | Value | Run |
|---|---|---|
| Partition outline | 129.6 x 86.4 um (core 127.44 x 84.24 um) | R20 |
| Die | 272.16 x 254.88 um | R21 |
| Partition cells | 24,080 synthesized, 29,522 placed | R20 |
| Top cells | 35,552 synthesized from the frozen RTL; 51,275 placed in R21's older build | `make top-synth` (commit 0a3e183), R21 |
| Partition utilization | 64.1% of the core less macros and halos (R20); 72.8% by sign-off's count in R22 | R20 `make stats-bank`, R22 sign-off |
| Top utilization | 47.0% of the core less macros and halos, older build | R21, `make stats-top` |
| rtl check | partition: passes on its final netlist; top: passes on a synthesis of the frozen RTL | R20, R21 |
| Coverage | partition 100% / 100%, top 99.87% / 99.84% of lines and branches | R20, R21 |

After the freeze an RTL change needs a reason from a report, a review or a failing test.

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
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-gds`, `top-views` | the top's stages and hand-off views |
| `make signoff` | both levels from a clean checkout, the sign-off command on each, the views and the project's own checks (hours) |
| `make stats-bank`, `stats-top`, `clock-tree-bank`, `clock-tree-top`, `flat-timing` | SLVT share, utilization and scan chains; clock insertion and skew; flat timing in sta |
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
