# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Placed top level of run R29: four partitions around the spine with the two buffer SRAMs](runs/corwen_ca_place_small.png)

The picture is the top as placed in run R29. The top has not been routed against the
partition's final views, so there is no routed picture of it yet.

The design is **not signed off**. The partition's sign-off run (R30, commit a8c56be) ended
SIGNOFF FAIL with 26 checks passed. Clocks stands open in signoff/pending: clock slew of
92.6 ps at TT on one snoop-stage leaf (limit 60 ps) and one port register 52.2 ps from the
mean (limit 50 ps). Electrical failed only because its pending row had nothing left under
it, and that row is removed. Setup, hold, slew, IR, routing, DRC and LVS pass. The top was
rebuilt from the frozen RTL against the partition's views (R29). It was placed and its
clock tree built, but its global route had not converged after seven rounds of extra
iterations and was stopped, so its last sign-off run is R21's, from an older RTL and an
early abstract. Release 1.0 has not been made. Each figure below names the run record
(runs/index.rst) and the commit it comes from, and runs/burn_down.rst gives each class of
miss with its cause and fix.

## Targets and results

The specification's targets against what has been measured so far are given in the
following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | sign-off: setup +27.4 ps at SS, hold +5.5 ps at FF in all three modes (R30); -54.2 ps in R22 before the routed-database swaps | run R30 (commit a8c56be) |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | R29 against the partition's views: +49.9 ps at placement, -19.8 ps at SS and +15.0 ps hold at FF after the tree's repair (placement parasitics); not routed. Last sign-off: setup -284 ps, hold -53 ps (R21, older RTL and abstract) | run R29 (commit 3311838), R21 |
| Clock insertion, partition and top | top balanced to the partition | partition: sign-off's clock latency 279.1 ps, port registers within 52.2 ps (R30; 25.2 ps in R28); top after the tree (R29, placement parasitics): registers 663.7 to 925.0 ps at SS, partition clk pins 500.3 to 511.0 ps, so the partitions' registers arrive near 780 ps | runs R30, R28, R29 (`make clock-tree-top` on the tree's database) |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | bench `test=miss`, sign-off R30 |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels; the partition's port registers within 10 um of their pins (worst 5.6 um) | `make ci` |
| SLVT share | at most 32% of cells | partition 0.28% (85 cells, the routed database's swaps); top 0% | `make stats-bank` on R30, `stats-top` run R21 |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | partition: sign-off 0.281% with the SRAMs' Liberty power (R30; 0.416% in R25 before the M5 pitch was halved); own check with the specification's SRAM power on R28, storm 0.275% VDD / 0.165% VSS, shift 0.098% / 0.099%; top: own check on R29's tree database (placement parasitics, the partitions from R28), storm 1.624% VDD / 1.414% VSS at 86.3 mW, shift 0.639% / 0.700%, so the levels sum to 1.90% in the storm against 2.4% | runs R30, R28 and R29 (`make ir`), R25 |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 333 to 334 flops, flushed on R30's routed netlist; top 16 of 678 to 679 flops; all 80 chains flushed on R28's routed partition and R29's tree netlist of the top | `make stats-bank`, `scan-flush-bank` on R30, `scan-flush-top` on R28 and R29 |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes on R28's routed partition netlist with R29's tree netlist of the top (171,163 cells, 38 macros); on final netlists last in R21 | `make mbist-netlist` on R28 and R29, R21 |
| Four-state reset | no control output unknown after reset | passes on the RTL; on the netlists last in R21 | `make reset-xcheck` (commit a8c56be); `reset-xcheck-netlist` run R21 |
| At-speed capture | two clk pulses to every domain, captured state as the logic's next state | 126,564 register states match over four patterns, none differs; top, u_bank0 and u_bank1 take a third pulse with scan_en low, so the check fails (signoff/pending) | `make capture-netlist` on R28's partition and R29's tree database |
| Register map | every register's reset, write and read back, and both resets alone | passes through the ring at both levels' benches (`test=reset_ring,regmap`) | sign-off bench R30 |
| Bench on netlists | every run passes from random starts and all ones | partition 24 of 24 (sign-off gatesim R30), top 24 of 24 (R21) | runs R30, R21 |
| Coverage | 90% of lines and branches | partition 100% and 100% (R30); top 99.9% and 99.8% | sign-off R30; bench of commit 14d3cdd |
| Mutants | 85% of 30, 70% of 20 in control | partition passes (R30); top 29 of 30 and 20 of 20 (R21) | runs R30, R21 |
| Cells | about 121,000 placed in all | partition 29,974 placed and 24,145 synthesized (R30); top 35,552 synthesized; 120,980 over both levels in R21 | runs R30, R21 |
| Sign-off | SIGNOFF PASS at both levels, all modes | partition: clocks open, 26 checks pass (R30). Top: R21's SIGNOFF FAIL stands; its rebuild R29 has not reached sign-off | runs R30, R21 |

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

Closed since the first pass, at the partition: IR drop (0.281%, R30), port registers
within 10 um of their pins, setup, hold and slew (the routed database's threshold-voltage
swaps, R25 onward; slew since R30), routing, DRC and LVS with no violation. At the top:
the flow builds against the partition's own views, with repair at global route and the
flow mode's scan constraints.

Open:
- Partition clocks (R30): 92.6 ps of clock slew at TT on one snoop-stage leaf whose
  buffer stands 31 um from its farthest register, and one port register 52.2 ps from the
  port registers' mean (limit 50 ps). Five runs have attacked the class (R24, R27, R28,
  R30, R31), each at a cause the one before showed. R31 met it by giving every register
  over 15 um from its leaf buffer a buffer of its own, but the 408 new buffers loaded the
  branch nets that also feed the SRAMs' clock buffers (17 pins up to 0.254 ns) and moved
  the SRAM clocks (hold -7.2 ps at FF), so R30 stands.
- The top (R29): its global route had not converged after seven rounds of 30 extra
  iterations (the router took the non-default rule off six gated clock roots in turn),
  and it was stopped. Its tree spreads the top's registers over 261 ps at
  SS after the tree (R23: 166 ps); a trial with buffer distance and leaf diameter limits
  (R26) was worse at global route. Route, GDS, sign-off and the top's views are still to
  come, and R21's rows stand in signoff/pending.
- The at-speed capture check fails: the shift order gives top, u_bank0 and u_bank1 one
  more pulse after scan_en falls at the pin, before the capture controller's two. The
  path from scan_en to those flops is timed in no mode (scan_en is held by case analysis
  in capture), with at most one clk period.
- Two behaviours that a bench probe found and that no bench run checks yet: a foreign
  request that hits a pending entry whose tag write stored bad parity (ERR_INJECT) is
  answered 0x17 where the reference model expects 0x10, and after a 3 ns core reset pulse
  l2_req_ready can read high in the first cycle after release, before the init sweep.
  The likely cause is that the output is its flop ANDed with rst_n, and the flop is
  cleared only once the synchronized reset arrives.
- The project's own checks that need the routed top (flat timing, the top's IR in both
  workloads, netlist reset) wait for it. Scan flush, at-speed capture and memory BIST ran
  on R28's routed partition with R29's tree netlist of the top, not on a final top.
- The shift clock generator has no reset. The test setup holds scan_en low for 8 clk
  cycles before the first shift, and one edge is enough from every power-up state
  (Corwen-CA Integration Notes, Test setup).

## RTL freeze

The RTL is frozen at commit 1ea161b, the last commit to change rtl/. The figures that
stand with it are given in the following table.

| Figure | Value | Run |
|---|---|---|
| Partition outline | 129.6 x 86.4 um (core 127.44 x 84.24 um) | R20 |
| Die | 272.16 x 254.88 um | R21 |
| Partition cells | 24,080 synthesized, 29,522 placed; 24,145 synthesized since SLVT is loaded (as don't-use) for the routed database's swaps | R20, R30 |
| Top cells | 35,552 synthesized from the frozen RTL; 51,275 placed in R21's older build | `make top-synth` (commit 0a3e183), R21 |
| Partition utilization | 64.9% of the core less macros and halos (R30); 73.1% by sign-off's count (R30) | `make stats-bank` on R30, R30 sign-off |
| Top utilization | 47.0% of the core less macros and halos, older build | R21, `make stats-top` |
| rtl check | partition: passes on its final netlist; top: passes on a synthesis of the frozen RTL | R20, R21 |
| Coverage | partition 100% / 100%, top 99.87% / 99.84% of lines and branches | R20, R21 |

After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.0 has not been made. It is to be cut from a commit whose `make signoff` from
a clean checkout gives SIGNOFF PASS at both levels, followed by `signoff run --release`
on each. No `make signoff` has been run from a clean checkout of this commit: the
partition's figures above come from runs in a working build (R30), and the top's
rebuild has not been routed.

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
