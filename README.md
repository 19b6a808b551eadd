# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Routed top level of run R33: four partitions around the spine, with the north-south buses on M7](runs/corwen_ca_routed_small.png)

The picture is the top as routed in run R33, the rebuild from the current RTL against the
partition's views, drawn with the partitions as their abstracts; its detailed route ended
with 53 violations, so it is a failed run (runs/corwen_ca_routed.png is the full size,
runs/corwen_bank_routed.png the routed partition of R34).

The design is **not signed off**. The partition's last full sign-off run (R34, commit
35aae6b) ended SIGNOFF FAIL with 26 checks passed: electrical stands open in
signoff/pending, 8 pins at 0.2475 ns of slew (limit 0.2 ns), all inputs of the buffers on
one branch net of the clock tree that feeds six SRAM clock buffers. Clocks, setup, hold,
IR, routing, DRC and LVS pass; clocks failed only on its pending row, under which nothing
failed any more, and that row is removed. The top was rebuilt from the current RTL (the
clock generator's fix, commit a7e65d4) against the partition's views and routed (R33): its
global route converges, its detailed route ended its 30 passes with 53 violations, and its
sign-off run ended SIGNOFF FAIL with 19 checks passed (rtl, IR at 1.899% and the project's
bench among them); slack (setup -36.1 ps, hold -21.8 ps at SS), clocks, electrical,
routing, DRC, LVS, macros and levels stand open in signoff/pending with their figures.
Release 1.0 has not been made. Each figure
below names the run record (runs/index.rst) and the commit it comes from, and
runs/burn_down.rst gives each class of miss with its cause and fix.

## Targets and results

The specification's targets against what has been measured so far are given in the
following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | sign-off: setup +21.7 ps at SS, hold +4.8 ps at FF in all three modes (R34); -54.2 ps in R22 before the routed-database swaps | run R34 (commit 35aae6b) |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | sign-off on R33: setup -36.1 ps at SS in func (25 endpoints, bank to bank through the arbiter), -55.7 ps on 2 scan_out ports in shift; hold -21.8 ps at SS, -13.9 ps at FF (6 to 10 endpoints); R21 had -284 ps and -53 ps | run R33 (commits a7e65d4, 6be31fc), R21 |
| Flat timing, both levels in one session | met in all three modes at SS and FF | no valid figure: this OpenSTA's read_spef replaces what a corner already holds, so of the five SPEF files (the top and each partition copy) only the last was kept, and 149,151 of about 180,000 drivers were timed with ideal wires (R33 with R34's partition: func hold -70.5 ps at FF, shift setup -107.1 ps, figures that rest on that). The check now fails on more than 1,000 unannotated drivers (seen failing on this run); the files must be merged into one SPEF a corner | `make flat-timing` on R34 and R33 |
| Clock insertion, partition and top | top balanced to the partition | partition: sign-off's clock latency 280.1 ps at SS, 205.0 ps at TT, 163.2 ps at FF, clock slew 31.7 ps at TT, port registers within 29.2 ps (R34); top after the tree (R33, placement parasitics): registers 646.5 to 896.6 ps at SS (mean 778.3), partition clk pins 483.4 to 495.4 ps, so the partitions' registers arrive near 770 ps; top sign-off: clock latency 779.1 ps at SS, port registers up to 134.2 ps from their mean (limit 50 ps) | runs R34, R33 (`make clock-tree-top` on the tree's database, sign-off) |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | bench `test=miss`, sign-off R34 |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels; the partition's port registers within 10 um of their pins (worst 5.6 um) | `make ci` |
| SLVT share | at most 32% of cells | partition 0.62% (187 of 30,215 cells, the routed database's swaps); top 0% of 55,968 | `make stats-bank` on R34, `stats-top` on R33 |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | partition: sign-off 0.292% with the SRAMs' Liberty power (R34; 0.416% in R25 before the M5 pitch was halved); own check with the specification's SRAM power on R34, storm 0.293% VDD / 0.182% VSS at 17.69 mW, shift 0.089% / 0.114%; top: sign-off 1.899% on R33 (limit 2.0%); own check on R33's routed top, storm 1.628% VDD / 1.596% VSS at 88.3 mW, shift 0.878% / 0.961% at 57.7 mW, so the levels sum to 1.92% in the storm and 1.08% in shift against 2.4% | runs R34 and R33 (`make ir`), R25 |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 333 to 334 flops, flushed on R34's routed netlist; top 16 of 678 to 679 flops; all 80 chains flushed on R34's routed partition and R33's routed top | `make stats-bank`, `scan-flush-bank` on R34, `stats-top`, `scan-flush-top` on R34 and R33 |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes on R34's routed partition netlist with R33's routed top (176,828 cells, 38 macros), neither signed off | `make mbist-netlist` on R34 and R33 |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the synthesized netlists of both levels (the top's from commit a7e65d4): 1,216 clk edges, l2_req_ready first high 519 edges after release | `make reset-xcheck`, `reset-xcheck-netlist` (R33's and R34's synthesis) |
| At-speed capture | two clk pulses to every domain, captured state as the logic's next state | passes: every domain pulsed at edges 7 and 8 only, 127,082 register states compared over four patterns, none differs; fails on its two bad inputs | `make capture-netlist` on R34's partition with R33's tree database and with its routed top; `capture-netlist-bad` |
| Register map | every register's reset, write and read back, and both resets alone | passes through the ring at both levels' benches (`test=reset_ring,regmap`) | sign-off bench R34; top bench at commit a7e65d4 |
| Bench on netlists | every run passes from random starts and all ones | partition 24 of 24 (sign-off gatesim R34), top 24 of 24 (R33) | runs R34, R33 |
| Coverage | 90% of lines and branches | partition 100% and 100% (R34); top 99.9% and 99.8% (R33) | sign-off R34, R33 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100% (R34); top 96.7% and 100% (R33) | runs R34, R33 |
| Cells | about 121,000 placed in all | partition 30,215 placed and 24,145 synthesized (R34); top 35,541 synthesized and 55,968 placed (R33); 121,038 over both levels (sign-off's all_levels_cells, R33) | runs R34, R33 |
| Sign-off | SIGNOFF PASS at both levels, all modes | partition: electrical open, 26 checks pass (R34). Top: SIGNOFF FAIL, 19 checks pass; slack, clocks, electrical, routing, DRC, LVS, macros and levels open (R33) | runs R34, R33 |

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

Closed since the first pass, at the partition: IR drop (0.292%, R34), port registers
within 10 um of their pins, setup, hold and the signal pins' slew (the routed database's
threshold-voltage swaps from R25, and buffers inserted and routed on the routed database
from R34), clocks (clock slew 31.7 ps at TT and port skew 29.2 ps since R32, where far leaf
buffers below clock gates moved to their registers), routing, DRC and LVS with no
violation. At the top: the flow builds against the partition's own views; global route
converges once the tree's double spacing comes off the units' gated clock nets, and repair
at global route runs in rounds with the placed cells locked (R33); the at-speed capture
gives every domain exactly two pulses (the clock generator's fix, commit a7e65d4).

Open:
- Partition electrical (R34): 8 pins at up to 0.2475 ns of slew at SS, the inputs of the
  buffers on one branch net of the ungated tree (six SRAM clock buffers along the north
  edge and eleven other buffers over 73 x 80 um, from one BUFx12). R30 met it narrowly on
  the same net. R35 gave those SRAMs a branch buffer of their own; its detailed route left
  one violation and its routed-database stage stopped on a flop pin with no access point
  (DRT-1231), so it was withdrawn and R34 stands.
- The top (R33), SIGNOFF FAIL with 19 checks passed. Setup -36.1 ps at SS on 25
  bank-to-bank endpoints through the issue arbiter and -37.0 ps on 3 net_req ports;
  hold -21.8 ps on 6 endpoints from net_din; port register skew 134.2 ps at SS (limit
  50 ps) and clock slew 82.0 ps at TT on 8 pins; 495 pins over 0.2 ns at SS, mostly the
  output ports, whose port buffers stand beside the registers that feed them, deep in the
  spine, and drive across a partition on M7 to their pins (they belong at the spine's edge
  below their pins, which needs placement again); 53 routing violations, 47 DRC markers and
  1 LVS short, on M5 just above the south partitions' pin edge; 1,556 n-wells without a tap.
  The tree's repair inserted 10,377 hold buffers (R29: 6,005), as R30's views ask 8 to
  12 ps more hold at the partition inputs at FF than R25's. The top's views
  (`make top-views`) are written from this run, not from a signed-off one.
- Two behaviours that a bench probe found and that no bench run checks yet: a foreign
  request that hits a pending entry whose tag write stored bad parity (ERR_INJECT) is
  answered 0x17 where the reference model expects 0x10, and after a 3 ns core reset pulse
  l2_req_ready can read high in the first cycle after release, before the init sweep.
  The likely cause is that the output is its flop ANDed with rst_n, and the flop is
  cleared only once the synchronized reset arrives.
- The project's own checks ran on R34's partition with R33's routed top, which is not
  signed off: statistics, scan flush of all 80 chains, memory BIST and the at-speed
  capture pass, and so does IR in both workloads. Flat timing has no valid result: its
  reader kept one SPEF file a corner, so most wires were timed as ideal; the check now
  fails on that, and merging the files into one SPEF a corner is still to do.
- scan_en must fall with the setup and hold of the clock gates' enable and the scan flops'
  SE to clk, as any synchronous control; no mode of the constraints times that edge,
  because they hold scan_en constant in shift and capture (Corwen-CA Integration Notes,
  Test setup).
- The shift clock generator has no reset. The test setup holds scan_en low for 8 clk
  cycles before the first shift, and one edge is enough from every power-up state
  (Corwen-CA Integration Notes, Test setup).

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
| Partition cells | 24,080 synthesized, 29,522 placed; 24,145 synthesized since SLVT is loaded (as don't-use) for the routed database's swaps; 30,215 placed in R34 | R20, R34 |
| Top cells | 35,541 synthesized from the RTL of commit a7e65d4; 55,968 placed | `make top-synth`, sign-off (R33) |
| Partition utilization | 65.1% of the core less macros and halos; 73.3% by sign-off's count | `make stats-bank` on R34, R34 sign-off |
| Top utilization | 49.1% of the core less macros and halos | `make stats-top` on R33 |
| rtl check | partition: passes on its final netlist (R34); top: passes on its routed netlist (R33) | R34, R33 |
| Coverage | partition 100% / 100%, top 99.87% / 99.84% of lines and branches | R34, R33 |

After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.0 has not been made. It is to be cut from a commit whose `make signoff` from
a clean checkout gives SIGNOFF PASS at both levels, followed by `signoff run --release`
on each. No `make signoff` has been run from a clean checkout of this commit: the
partition's figures above come from runs in a working build (R34), and the top's
rebuild has not reached sign-off.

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
