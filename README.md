# Corwen-CA

Corwen-CA is the snooping caching agent of one core cluster's 512 KB, 8-way L2 in a
16-socket server processor. It keeps a duplicate of the L2 tags and the agent's pending
transactions, answers every request of the ordered address network in its fixed slot
(cycle n+8), and moves line data between the network and the L2 through a 64-line
forward buffer with SEC-DED. It is implemented in ASAP7 at 1.0 GHz as a top level
(`corwen_ca`) and four hardened bank partitions (`corwen_bank`, `u_bank0` to `u_bank3`),
with 38 SRAMs, a register ring, memory BIST and staggered-clock scan.

![Routed top level of run R41: four partitions around the spine, with the north-south buses on M7](runs/corwen_ca_routed_small.png)

The picture is the top as routed in run R41 (after its ECO), drawn with the partitions as
their abstracts (runs/corwen_ca_routed.png is the full size, runs/corwen_bank_routed.png the
routed partition of R36).

The design is **not signed off**. Run R41 is one `make signoff` from a clean checkout of
commit ed5af3a (release 1.0, below): it rebuilt both levels from the RTL to GDS, ran the
sign-off command on each, wrote the hand-off views and ran the project's scripts, in about
four hours. The partition gave SIGNOFF PASS (28 checks passed; setup +21.6 ps at SS, hold
+5.8 ps at FF, IR 0.235%), the same figures as its runs R36 and R39. The top gave SIGNOFF
FAIL with 24 checks passed: slack, clocks, electrical and macros stay open under
signoff/pending, and record failed on the changed hold figure. Its misses are port
register skew (89.1 ps at SS, 178 of 1,420 over the 50 ps limit, late behind the
u_l2_path gates), hold (-36.2 ps at SS on 79 endpoints, skid_q to the l2_dout registers;
-23.5 ps at FF on 149 scan links), output setup (-39.4 ps on net_dout[7]), the shift
output scan_out[75] (-22.9 ps), the capture input scan_in[65] (-11.1 ps), clock slew
(130.0 ps at TT on 36 register clock pins) and slew on 4 pins (the SE tie of
u_cg_bank3.u_icg, 0.305 ns). The top's later runs, R42 to R46, tried fixes at the tree
and in the ECO (runs/index.rst). R46 is the current commit's ECO on R41's routed
database: SIGNOFF OPEN, 24 checks passed, every miss under signoff/pending with R46's
figure; it differs from R41 in electrical (the SE tie moved to its gate: 3 pins within
6 ps of the 0.2 ns limit at SS, none at TT or FF) and by at most 1.1 ps elsewhere. Each figure below
names its run record and commit, and runs/burn_down.rst gives each class of miss with its
cause and fix.

## Targets and results

The specification's targets against what has been measured so far are given in the
following table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV, partition | 1.0 ns, WNS >= 0 | sign-off: setup +21.6 ps at SS, hold +5.8 ps at FF in all three modes | runs R36 (commit f913c7b), R39 (bb8f791) and R41 (ed5af3a) |
| Core clock, slow corner with OCV, top | 1.0 ns, WNS >= 0 | sign-off on R41: func setup met except output setup -39.4 ps on net_dout[7]; shift output -22.9 ps on scan_out[75]; capture setup -11.1 ps from scan_in[65]; hold -36.2 ps at SS (79 endpoints, skid_q to the l2_dout registers), -24.5 ps at TT, -23.5 ps at FF (149, scan links into net_dout). R46, the current commit's ECO on R41's routed database: the same within 1.1 ps, SIGNOFF OPEN | runs R41 (commit ed5af3a), R46 |
| Flat timing, both levels in one session | met in all three modes at SS and FF | fails on R41: func setup -54.3 ps at slow on 4 endpoints (net_dout[7]) and hold -23.5 ps at fast on 145; shift setup -199.5 ps on 8 endpoints inside u_bank0 (entry_forward scan inputs against the staggered clocks) and hold -1.4 ps on 4; capture setup -54.7 ps and hold -23.5 ps | `make flat-timing` in R41 |
| Clock insertion, partition and top | top balanced to the partition | partition: sign-off's clock latency 278.8 ps at SS, clock slew 31.7 ps at TT, port registers within 30.0 ps; top: sign-off's latency 778.5 ps at SS, port registers up to 89.1 ps from the mean (178 of 1,420 over the 50 ps limit), clock slew 130.0 ps at TT on 36 pins; `make clock-tree-top`: registers 705.7 to 888.8 ps at SS, partition clk pins 428.6 to 511.7 ps | run R41 |
| Sustained misses (`bench_miss_gbps`) | at least 30 GB/s | 32.00 GB/s, limited by l2_dout at one beat per cycle | bench `test=miss`, sign-off R41 at both levels |
| Port budgets | 500 / 450 / 350 ps, ring 4.5 ns | constraints pass the sign-off tool's early run at both levels; the partition's port registers within 10 um of their pins (worst 5.6 um) | `make ci` |
| SLVT share | at most 32% of cells | partition 0.62% (187 of 30,216 cells); top 0.69% (369 of 53,497), both from the routed databases' swaps | `make stats-bank`, `stats-top` in R41 |
| Static IR drop | 2.0% top, 0.4% partition, at 1.0 times workload power | sign-off: partition 0.235% with the SRAMs' Liberty power, top 1.898%; own check with the specification's SRAM power: partition storm 0.223% VDD / 0.169% VSS, shift 0.089% / 0.114%; top storm 1.629% / 1.418%, shift 0.758% / 0.820%, so the levels sum to 1.85% (VDD) in the storm and 0.93% (VSS) in shift against 2.4% | run R41 (`make ir`) |
| Scan chains | at most 16 per level, lengths within 10% | partition 16 of 333 to 334 flops; top 16 of 678 to 679 flops, the 64 partition chains straight to their pins; all 80 chains flushed | `make stats-bank`, `stats-top`, `scan-flush-bank`, `scan-flush-top` in R41 |
| Memory BIST | all 38 macros pass in final-netlist simulation through the ring | passes on R41's routed partition and top netlists; fails on its two bad inputs | `make mbist-netlist` in R41 |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the synthesized netlists of both levels | `make reset-xcheck`, `reset-xcheck-netlist` in R41 |
| At-speed capture | two clk pulses to every domain, captured state as the logic's next state | passes: every domain pulsed at edges 7 and 8 only, 126,552 register states compared over four patterns, none differs; fails on its two bad inputs | `make capture-netlist`, `capture-netlist-bad` in R41 |
| Register map | every register's reset, write and read back, and both resets alone | passes through the ring at both levels' benches (`test=reset_ring,regmap`) | sign-off bench R41 |
| Bench on netlists | every run passes from random starts and all ones | partition 24 of 24, top 24 of 24 | sign-off gatesim R41 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 99.9% and 99.8% | sign-off R41 |
| Mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 100%; top 96.7% and 100% | sign-off R41 |
| Cells | about 121,000 placed in all | 121,038 logic cells over both levels (sign-off's all_levels_cells, synthesized cells with buffers and ties aside); placed: partition 30,216, top 53,497, 174,361 in all | run R41 |
| Sign-off | SIGNOFF PASS at both levels, all modes | partition: SIGNOFF PASS, 28 checks (R41; 29 in R39, where levels counted). Top: SIGNOFF FAIL, 24 checks pass; slack, clocks, electrical and macros open, record failed on the changed hold figure (R41) | run R41 |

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

Closed since the first pass, at the partition: everything. Its runs R36, R39 and R41 gave
SIGNOFF PASS with the same figures (IR 0.235%, port registers within 10 um of their pins,
setup, hold and slew met after the routed database's threshold-voltage swaps and buffers,
clocks within 31.7 ps of slew and 30.0 ps of port skew, routing, DRC and LVS with no
violation), and the project's own checks pass on R41's.

At the top: the flow builds against the partition's own views; the detailed route and the
ECO's reroute end with no violation; routing, DRC, LVS, crossings, levels, IR (1.898%)
and power pass at sign-off; the at-speed capture gives every domain exactly two pulses;
the project's scripts other than flat timing pass on R41's databases. `make signoff` runs
from a clean checkout (R41, about four hours) and lists its misses at the end.

Open:
- The top, not signed off (R41, SIGNOFF FAIL, 24 passed). The classes and their causes
  as far as read (runs/burn_down.rst):
  - Port register skew, 89.1 ps at SS (178 of 1,420 over). With sign-off's own measure
    (`make top-port-skew`, new with commit 2a0cd38), the placement estimate after the
    tree already puts the port registers below u_l2_path.u_cg_din, u_cg_out,
    u_fwd_buffer.u_cg_in and the u_req_fanout gates 23 to 41 ps late on average, below
    delay buffers that the tree builder put above those gates, and routing adds the rest.
    Moving those gates' clock pins up the tree (R42) centred them on the estimate, but
    global route then read -725 ps, through an input budget whose reference register had
    been chosen before the global-route parasitics; not pursued. Copies of late leaf
    drivers in the ECO (R43) made it worse (396 over), because the copies' new input
    wires were not in the analysis; that section is off.
  - Hold -36.2 ps at SS on 79 endpoints, skid_q to the l2_dout registers: the ECO's own
    extraction of the unchanged routed database read these met, and its swaps of the
    skid gate and registers to SLVT made them miss; with sign-off's parasitics of the
    final database the flow's constraints give the same -36.2 ps. A second ECO round on
    the changed database (R44, R45) stopped in its analysis and is not used. Hold -23.5
    ps at FF on 149 scan links into net_dout.
  - Output setup -39.4 ps on net_dout[7] (its register is among the late port registers),
    shift output -22.9 ps on scan_out[75] from u_bank3 (the flow times scan outputs at
    func's budget, and bank 3's chains have the stagger's tightest window), capture
    setup -11.1 ps from scan_in[65] into u_bank3 (the flow gives scan inputs five cycles).
  - Clock slew 130.0 ps at TT on 36 register clock pins (u_issue_arb.req_q[3]).
  - Slew: the SE tie of u_cg_bank3.u_icg (0.305 ns in R41), left behind when
    sram_clocks.tcl moves the partition gates; the ECO now moves it to its load (R46:
    met), and 3 pins stay within 6 ps over 0.2 ns at SS (R46). The tie's cause, in
    sram_clocks.tcl, is not mended, since that changes the placement.
  - The top reads the partition's abstract without its M6 obstruction on purpose
    (macros).
  - The tree's repair inserts 8,832 hold buffers (3,054 at scan inputs); the cause was
    not traced.
  - The top's views (`make top-views`) are written from R41, which is not signed off.
- Flat timing (`make flat-timing`) on R41: func and capture setup -54 ps and hold -23.5 ps
  (the top's misses above), shift setup -199.5 ps on 8 endpoints inside u_bank0 against
  the staggered clocks.
- The top's global-route repair reads the SDC, and with it chooses the reference register
  of the port budgets, before it estimates the global-route parasitics (R42).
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
| Partition cells | 24,080 synthesized, 29,522 placed; 24,145 synthesized since SLVT is loaded (as don't-use) for the routed database's swaps; 30,216 placed in R36 and R41 | R20, R36, R41 |
| Top cells | 35,541 synthesized from the RTL of commit a7e65d4; 53,497 placed | `make top-synth`, sign-off (R41) |
| Partition utilization | 65.1% of the core less macros and halos; 73.3% by sign-off's count | `make stats-bank` and sign-off in R41 |
| Top utilization | 48.3% of the core less macros and halos | `make stats-top` on R41 |
| rtl check | passes on both levels' routed netlists | R41 |
| Coverage | partition 100% / 100%, top 99.87% / 99.84% of lines and branches | R41 |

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
| `make signoff` | both levels from a clean checkout, the sign-off command on each, the views and the project's own checks (about four hours); it lists every miss and fails at the end |
| `make stats-bank`, `stats-top`, `clock-tree-bank`, `clock-tree-top`, `flat-timing` | SLVT share, utilization and scan chains; clock insertion and skew; flat timing in sta |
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
