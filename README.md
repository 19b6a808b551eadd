# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Placed top level: four partitions around the spine with the two buffer SRAMs](runs/corwen_ca_place_small.png)

The design is **not signed off**. Both levels are placed and clock-tree built at full
size, and both route globally with no overflow. The partition's detailed routing
converges slowly (18 violations after its twelfth pass, run R16); the top's had run one
pass (run R15). Neither level has a GDS or a full sign-off run yet. Each figure below names
the run record (runs/index.rst) and the commit it comes from.

## Targets and results

The specification's targets against what has been measured so far are given in the
following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | +11.3 ps at global route with no overflow; hold +14.9 ps at the fast corner (estimates) | run R12 (commit e9c34d1) |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | +8.6 ps after the clock tree, hold +14.2 ps slow and +15.0 ps fast (placement parasitics, partition from its post-clock-tree view); global route with no overflow | run R15 (commit 189bc71) |
| Clock insertion, partition and top | top balanced to the partition | partition 271.8 ps mean (80 ps wide); top registers 805.7 ps mean (208 ps wide), partition registers 57 ps before the top's mean (slow corner) | `make clock-tree-bank`, `clock-tree-top`, run R13 |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | bench `test=miss` (commit 5132d81) |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels | `make ci` |
| SLVT share | at most 32% of cells | 0% in the partition (ASAP7_USE_VT has no SLVT) | `make stats-bank` on the clock tree's database |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | storm: partition VDD 0.201% / VSS 0.263%, top 1.595% / 1.401%; shift: partition 0.157% / 0.146%, top 0.658% / 0.580% (clock-tree databases, placement parasitics, gate-level activity; estimates until routed) | `make ir` on the clock-tree databases of commits e9c34d1 (partition) and afe886b (top); run R11 for the early estimate |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 332 to 333 flops; top 16 of 677 to 678 flops; all 80 flushed in gate-level simulation of both levels' clock-tree netlists | runs R12, R13, `make scan-flush-bank`, `scan-flush-top` (commit afe886b) |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes on both levels' clock-tree netlists (166,476 cells, 38 macros, three BIST passes); final netlists not run | `make mbist-netlist` (commit afe886b) |
| Four-state reset | no control output unknown after reset | passes on the RTL and the synthesized netlists | `make reset-xcheck`, `reset-xcheck-netlist` |
| Bench on netlists | every run passes from random starts and all ones | partition's synthesized netlist: 12 of 12 runs (after two bench faults were fixed); final netlists not run | sign-off gatesim, run R17 (commit f5d2532) |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.87% and 99.84%, no exclusions | `make ci` (commit 0f897de) |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 (29 with its pin bench) and 20 of 20; top 29 of 30 and 20 of 20 | `make ci` (commit 0f897de) |
| Cells | about 26,000 per partition, 17,000 top | partition 24,145 at 64 entries; top 35,471, about twice the estimate (size limit 51,000) | runs R01, R11 |
| Sign-off | SIGNOFF PASS at both levels, all modes | not run in full | |

## What is closed and what is open

Closed: the specification, interface and review documents (doc/), the two Murphi models
(`make model`), the RTL of both levels at full size, the self-checking bench with twelve
runs and a partition-pin bench, coverage and mutants in CI, the constraints of both
levels in the three modes, the four-state reset check, both levels' flows through the
clock tree, the floorplan check of the partition, and the project's own checks (chain
trace and flush, memory BIST on netlists, design statistics, clock tree report, flat
timing), each failing on its bad input.

Open:
- Detailed routing of the partition, which converges slowly in the pending table
  (19,056 violations after the first pass, 18 after the twelfth, 8 to 36 minutes a pass,
  run R16): the last ones are the entries' gated clock trees against the power straps.
  With it the GDS, the views and the full sign-off run of both levels are open.
- Detailed routing of the top: 26,757 violations after its first pass (54 minutes, run
  R15), not continued.
- Timing repair at the top's global route is off: it chased scan-input paths that the
  flow's mode times at 1 ns (run R15).
- The spread of register clock arrivals (partition 80 ps, top 208 ps) against sign-off's
  30 ps window for registers on port paths.
- Partition port registers more than 10 um from their pins on several interfaces.
- Static IR on the routed databases, flat timing, the final-netlist scan flush and memory
  BIST: their scripts run on the final databases, which do not exist yet. The top's storm
  drop (1.595% at 1.0 times against 2.0%) leaves little margin.
- The shift clock generator has no reset; after power-up scan_en must be low for 8 clk
  cycles before the first shift (Corwen-CA Integration Notes, Test setup).
- `make signoff` stops after a level's sign-off run fails, before its views, until that
  level's misses stand in signoff/pending (none is listed yet, as no full run exists).
- RTL freeze is not declared.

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
| `make scan-flush-bank`, `scan-flush-top`, `mbist-netlist`, `reset-xcheck-netlist` | gate-level scan flush, memory BIST through the ring and four-state reset on the netlists |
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
