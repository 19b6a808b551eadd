# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Routed top level of run R39: four partitions around the spine, with the north-south buses on M7](runs/corwen_ca_routed_small.png)

The picture is the top as routed in run R39 (after its ECO), drawn with the partitions as their abstracts
(runs/corwen_ca_routed.png is the full size, runs/corwen_bank_routed.png the routed
partition of R36).

The design is **not signed off**. The partition is: run R39 rebuilt it from synthesis in
an empty build tree (`make signoff-bank`, commit bb8f791) and gave SIGNOFF PASS with 29
checks passed, setup +21.6 ps at SS and hold +5.8 ps at FF, the same figures as its
earlier run R36; its hand-off views are written from R39. The top's best run is R38
(commit bb8f791, from R37's placement): routed with no violation and SIGNOFF OPEN, 25
checks passed, with slack (setup -44.6 ps at SS, hold -15.0 ps at FF), clocks (port skew
106.9 ps, 12 of 1,422 registers over; clock slew 100.8 ps on 6 pins), electrical (190 pins
over 0.2 ns) and macros open under signoff/pending. Its database was lost with the machine
that held it. R39 rebuilt the top from synthesis (commit e57e5b4) with a new ECO stage on
the routed database: func setup is met (+15.6 ps) and the slow pins fell to 13, but the
ECO's port skew moves, judged from the flow's mean rather than sign-off's, left 256 port
registers over the skew limit, hold -58.1 ps at FF and a fanout of 50 on one leaf buffer,
and R39 ended SIGNOFF FAIL (25 checks passed; record failed on the changed hold figure).
That part of the ECO is off from commit 6cf3fe3. Its run, R40 (the fill stage again on
R39's routed database), also ended SIGNOFF FAIL with 25 passed: port skew 89.1 ps with 178
of 1,420 over, so most of R39's port skew came with its new placement and tree rather
than the ECO; hold -36.2 ps at SS on 79 and -23.5 ps at FF on 149; output setup -39.4 ps
on net_dout[7]; 4 slow pins and no fanout miss. R40 is not yet in the run records. signoff/pending holds R39's figures. Release 1.0 has not been
made. Each figure below names the run record (runs/index.rst) and the commit it comes
from, and runs/burn_down.rst gives each class of miss with its cause and fix.

## Targets and results

The specification's targets against what has been measured so far are given in the
following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | sign-off: setup +21.6 ps at SS, hold +5.8 ps at FF in all three modes | runs R36 (commit f913c7b) and R39 (commit bb8f791) |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | sign-off on R39 (after its ECO): func setup +15.6 ps at SS, output setup -46.8 ps on net_dout[7]; shift output -18.1 ps on scan_out[75]; capture setup -15.9 ps from scan_in[65]; hold -43.5 ps at SS (l2_din inputs, 70 endpoints) and -58.1 ps at FF (net_dout scan links, 171). R38 (no ECO): setup -44.6 ps at SS on 12 endpoints, hold -3.5 ps at SS and -15.0 ps at FF on 15 | runs R39 (commit e57e5b4), R38 (commit bb8f791) |
| Flat timing, both levels in one session | met in all three modes at SS and FF | fails. On R37's routed top with R36's partition, every driver with a wire has parasitics (the five SPEF files of a corner are read into one named set): func setup -50.0 ps at slow on 47 endpoints (worst scan_out[4]), hold +3.5 ps at fast; shift setup -219.3 ps on 12 endpoints (the scan inputs of u_bank0's chains against the staggered bank clocks), hold +12.1 ps; capture as func. On R33 with R34's partition func setup was -112.6 ps (bank to bank) and hold -5.7 ps | `make flat-timing` on R37 with R36's partition |
| Clock insertion, partition and top | top balanced to the partition | partition: sign-off's clock latency 278.8 ps at SS, 203.9 ps at TT, 162.3 ps at FF, clock slew 31.7 ps at TT, port registers within 30.0 ps (R36); top: sign-off's clock latency 781.4 ps at SS, port registers up to 120.4 ps from their mean (77 of 1,422 over the 50 ps limit; R33: 134.2 ps, 465 over), clock slew 122.5 ps at TT on 10 pins | runs R36, R37 |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | bench `test=miss`, sign-off R36 and R37 |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels; the partition's port registers within 10 um of their pins (worst 5.6 um) | `make ci` |
| SLVT share | at most 32% of cells | partition 0.62% (187 of 30,216 cells, the routed database's swaps); top 0% of 52,347 | `make stats-bank` on R36, `stats-top` on R37 |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | partition: sign-off 0.235% with the SRAMs' Liberty power (R36); own check with the specification's SRAM power, storm 0.223% VDD / 0.169% VSS, shift 0.089% / 0.114%; top: sign-off 1.898% on R37 (limit 2.0%); own check on R37's routed top, storm 1.629% VDD / 1.566% VSS at 87.7 mW, shift 0.790% / 0.841%, so the levels sum to 1.85% in the storm and 0.96% in shift against 2.4% | runs R36 and R37 (`make ir`) |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 333 to 334 flops; top 16 of 678 to 679 flops; all 80 chains flushed on R36's routed partition and R37's routed top | `make stats-bank`, `scan-flush-bank` on R36, `stats-top`, `scan-flush-top` on R36 and R37 |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes on R36's routed partition netlist with R37's routed top | `make mbist-netlist` on R36 and R37 |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the synthesized netlists of both levels (the top's from commit a7e65d4) | `make reset-xcheck`, `reset-xcheck-netlist` |
| At-speed capture | two clk pulses to every domain, captured state as the logic's next state | passes: every domain pulsed at edges 7 and 8 only, 125,995 register states compared over four patterns, none differs; fails on its two bad inputs | `make capture-netlist` on R36's partition with R37's routed top; `capture-netlist-bad` |
| Register map | every register's reset, write and read back, and both resets alone | passes through the ring at both levels' benches (`test=reset_ring,regmap`) | sign-off bench R36 and R37 |
| Bench on netlists | every run passes from random starts and all ones | partition 24 of 24, top 24 of 24 | sign-off gatesim R36, R37 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.8% | sign-off R36, R37 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%; top 96.7% and 100% | sign-off R36, R37 |
| Cells | about 121,000 placed in all | 121,038 logic cells over both levels (sign-off's all_levels_cells, synthesized cells with buffers and ties aside); placed: partition 30,216 (R36), top 52,347 (R37), 173,211 in all | runs R36, R37 |
| Sign-off | SIGNOFF PASS at both levels, all modes | partition: SIGNOFF PASS, 29 checks (R39; 28 in R36). Top: SIGNOFF OPEN, 25 checks pass, slack, clocks, electrical and macros open (R38); SIGNOFF FAIL, 25 pass, the same four open and record failed on the changed hold figure (R39) | runs R36, R38, R39 |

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

Closed since the first pass, at the partition: everything. Its run R36 gave SIGNOFF PASS
(IR 0.235%, port registers within 10 um of their pins, setup, hold and slew met after the
routed database's threshold-voltage swaps and buffers, a repeater on the one slow clock
branch, clocks within 31.7 ps of slew and 30.0 ps of port skew, routing, DRC and LVS with
no violation), and the project's own checks pass on it.

At the top: the flow builds against the partition's own views; the grid's M5 and M6 stay
1.2 um clear of the partitions, and the detailed route ends with no violation (R37);
DRC and LVS pass, with the top tapped by the partition's tap cell; port buffers stand at
the spine edge under their pins; the tree's port balance and the repair at global route,
one round a session, hold the tree's hold buffers to 4,406 (R33: 10,377); the at-speed
capture gives every domain exactly two pulses (the clock generator's fix, commit a7e65d4).

Open:
- The top, not signed off. R38 (SIGNOFF OPEN, 25 passed): setup -44.6 ps at SS on 12
  endpoints (u_fwd_buffer.u_decoder.poison_q to u_l2_path.net_dout), hold -15.0 ps at FF on
  15 and -3.5 ps at SS on one input, port register skew 106.9 ps (12 of 1,422 over), clock
  slew 100.8 ps at TT on 6 pins, 190 pins over 0.2 ns. R39 (SIGNOFF FAIL, with the ECO on
  the routed database): func setup met, 13 slow pins, but port skew 95.7 ps with 256 of
  1,420 over, hold -58.1 ps at FF and -43.5 ps at SS, output setup -46.8 ps on two
  net_dout ports and a fanout of 50 on one leaf, part of which came from the ECO's port skew moves
  (off from commit 6cf3fe3: R40 still had 178 over and hold -36.2 ps at SS). R39's placement needed 8,832 hold
  buffers in the tree's repair against R38's 3,241 on R37's placement; the cause was not
  traced. The top reads the partition's abstract without its M6 obstruction on purpose
  (macros). The top's views (`make top-views`) are written from R39, which is not signed
  off. The project's own checks ran on R37's top, not on R38's or R39's.
- Flat timing (`make flat-timing`) on R37 with R36's partition: func and capture setup
  -50.0 ps at slow on 47 endpoints, shift setup -219.3 ps on 12 endpoints from the
  partition chains' scan inputs of u_bank0; hold passes in all three modes. Earlier flat
  figures, up to R33, were made with one SPEF file kept a corner and are not valid.
- Two behaviours that a bench probe found and that no bench run checks yet: a foreign
  request that hits a pending entry whose tag write stored bad parity (ERR_INJECT) is
  answered 0x17 where the reference model expects 0x10, and after a 3 ns core reset pulse
  l2_req_ready can read high in the first cycle after release, before the init sweep.
  The likely cause is that the output is its flop ANDed with rst_n, and the flop is
  cleared only once the synchronized reset arrives.
- scan_en must fall with the setup and hold of the clock gates' enable and the scan flops'
  SE to clk, as any synchronous control; no mode of the constraints times that edge,
  because they hold scan_en constant in shift and capture (Corwen-CA Integration Notes,
  Test setup).
- The shift clock generator has no reset. The test setup holds scan_en low for 8 clk
  cycles before the first shift, and one edge is enough from every power-up state
  (Corwen-CA Integration Notes, Test setup).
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
| Partition cells | 24,080 synthesized, 29,522 placed; 24,145 synthesized since SLVT is loaded (as don't-use) for the routed database's swaps; 30,216 placed in R36 | R20, R36 |
| Top cells | 35,541 synthesized from the RTL of commit a7e65d4; 52,347 placed | `make top-synth`, sign-off (R37) |
| Partition utilization | 65.1% of the core less macros and halos; 73.3% by sign-off's count | `make stats-bank` on R36, R36 sign-off |
| Top utilization | 47.9% of the core less macros and halos | `make stats-top` on R37 |
| rtl check | partition: passes on its final netlist (R36); top: passes on its routed netlist (R37) | R36, R37 |
| Coverage | partition 100% / 100%, top 99.87% / 99.84% of lines and branches | R36, R37 |

After the freeze an RTL change needs a reason from a report, a review or a failing test.

## Release

Release 1.0 has not been made. It is to be cut from a commit whose `make signoff` from
a clean checkout gives SIGNOFF PASS at both levels, followed by `signoff run --release`
on each. No `make signoff` has been run from a clean checkout. The partition's R39 ran its part
(`make signoff-bank`) in an empty build tree at commit bb8f791, and the top does not pass.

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
