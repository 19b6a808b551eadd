R21 Top: first GDS and full sign-off run
========================================

The top's detailed route ran from R15's global route on six threads, bounded at six
passes (DETAILED_ROUTE_END_ITERATION = 6 in the top's config.mk, commit 3eb682f), beside
R18. It took 3 h 35 min (peak 25.2 GB), and the router's counts after passes 0 to 6 were
26,757, 5,780, 4,207, 424, 147, 86 and 83. The top's placement and clock tree read an
early abstract of the partition, cut from the clock-tree database that R16 and R18
routed. Finishing and sign-off used the partition's GDS and views from R18.

The final report stopped twice. The platform gives M8 and M9 no resistance, so the
flow's drop analysis failed (PSM-0021), and the placement predates the scan script's
bracket-free port buffer names (commit 119cd38), so the extracted SPEF did not match 64
of them (STA-1648, STA-1650). A PRE_FINAL_REPORT hook (flow/corwen_ca/final_report_pre.tcl,
commit 8f2df37) renames those buffers and nets, a change of names only, and gives M8 and
M9 the extraction rules' 8.4e-3 and 8.9e-3. Finishing then took 2 minutes and wrote the
top's first GDS, with the partition's GDS merged four times.

``signoff run signoff/corwen_ca.toml -j 4 --record`` (patience 4) took 70 minutes, of
which DRC took most. It passed 18 checks and failed 11, as listed in the following table.

============  ===================================================================
Check         Result (run R21, top from R15 and commit 3eb682f, partition from R18)
============  ===================================================================
passed        lock, design, bench (16), coverage (lines 99.9%, branches 99.8%),
              mutants (29 of 30, control 20 of 20), gatesim (24 of 24 on the final
              netlist), size, equiv, placement, grid, power (14.76 mW, storm at TT),
              ir (VDD 1.03%, VSS 0.67%, limit 2%), corners, parasitics, sdc,
              constrained, exceptions, goals
structure     37 constant outputs and 85 unread inputs, all as the interface gives
              them (reserved request bits, l2_req's agent field, l2_dout type bit 2,
              net_din's beat, type and state); listed under [[allow]] (commit a89ecf0)
crossings     94 unlisted crossings (ring crossing toggles and held fields, both
              resets, the partitions' zero response bits, a chain end on a ring
              register); listed under [[crossing]] (commit a89ecf0)
rtl           2 of 703 outputs, 3,265 of 10,808 registers and 36 of 1,310 macro
              inputs differ; see below
macros        the partition's LEF differs from the early abstract that the layout
              was made with in 10 obstruction layers
routing       83 violations, 77 of them along y = 88.6 um at the partitions' pin edge
drc           53 markers (M4.S.1, M5.AUX.3, M5.S.2, M6.AUX.3, M6.S.1) at those places
lvs           1,500 n-wells without a tap, and 2 shorts (alloc_addr[11] and [26] to
              the supplies, net13582 to rsp_data[31] inside u_bank3)
slack         setup -284 ps at SS (48 endpoints, request fan-out to the partitions'
              snp_addr pins); hold -44 / -46 / -53 ps at SS / TT / FF (343 to 685
              endpoints, partition outputs into u_l2_path)
clocks        port register skew 80 ps at SS (limit 50 ps); clock slew 168 ps at TT
              at 8 pins (limit 60 ps)
electrical    786 pins over 0.2 ns at SS, worst 1.25 ns on the shorted alloc_addr[11]
levels        the partition's full run predates its RTL change (commit 8f2df37)
============  ===================================================================

The runs/signoff.csv rows for corwen_ca were written by this run. A run of structure and
crossings alone on the same database with the new entries passed both (7 of 7 and 11 of
11 items).

The rtl miss was traced in a scratch synthesis. The top registers one copy of the core
reset for each partition and each large unit, in one block. Synthesis trimmed the equal
bits of bank_rst_q and unit_rst_q (wreduce, which ignores keep) and merged the two flops
left (opt_merge), so one flop drove every reset and the check could pair no register with
a synchronous reset. net_req[15] and [16] are equal in function: the issue arbiter's
request word carries the bank index in both the transaction and the address field, and
the two copies were merged. With each reset copy a kept register of its own (commit
a453be0) the scratch synthesis passed rtl (7 of 7 items: outputs 703 of 703, registers
10,777 of 10,829 proved, the rest on 64 random runs of 20,000 cycles). The routed top
predates that commit.

The route misses follow from the early abstract, which did not have the partition's
pin-edge metal. The clock misses come from the partitions' clock gates. Each partition clk pin is driven by
its ICGx1 clock gate alone, and the gates of u_bank1 and u_bank3 were placed beside the
others at x = 70 um, 135 um from their pins at x = 205.2 um (680 ps of slew at u_bank1's
pin at SS). The top's tree is to be built again against the routed partition's views,
with each partition's gate placed at its pin.

The top's PRE_CTS hook now moves each partition's gate beside its clk pin, outside the
partition, before the tree is built (flow/corwen_ca/sram_clocks.tcl). A scratch build of
the top from synthesis through the clock tree, with that hook, the current RTL and the
partition's R18 views, gave the clock arrivals in the following table (``make
clock-tree-top`` on its database, placement parasitics).

==========================  ======================  ======================
Group                       SS (mean, min to max)   FF (mean, min to max)
==========================  ======================  ======================
top registers on clk        730.0 (652.2 to 848.8)  397.6 (348.8 to 480.4)
partition clk pins          399.6 (396.5 to 401.1)  217.2 (215.7 to 220.2)
==========================  ======================  ======================

Its repair after the tree ended at setup +20.6 ps and hold +15.0 ps at SS (+14.8 ps at
FF) with 9,553 hold buffers. It was not routed.

The project's own checks on this database, with the partition's R18 database: ``make
stats-top`` passed (SLVT 0%, utilization 47.0% of the core less macros and halos, 16
chains of 677 to 678 flops, all 64 partition chains straight to their pins), ``make
clock-tree-top`` gave top registers at 785.7 ps mean (691.0 to 862.3 ps) and the
partition clk pins at 477.8 ps mean (429.1 to 517.5 ps) at SS with sign-off's
parasitics, ``make scan-flush-top`` passed (80 chains, 332 to 678 flops), ``make mbist-netlist`` passed on
the final netlists (38 macros) and ``make reset-xcheck-netlist`` passed. Static IR at 1.0
times the workload's power, fed at the bumps, is given in the following table.

========  ===========  ===========  =========
Workload  VDD          VSS          Limit
========  ===========  ===========  =========
storm     1.605%       1.393%       2.0%
shift     0.767%       0.692%       2.0%
========  ===========  ===========  =========

``make flat-timing`` (both final netlists, the partition's R18 SPEF on each copy) failed
in every mode, as shown in the following table. Flat setup is close to met where the
views gave -284 ps, and flat hold is about twice as bad as the views gave, on the same
partition outputs into u_l2_path.

========  ==================================  ==========================================
Mode      Setup at SS                         Hold at FF
========  ==================================  ==========================================
func      -2.2 ps, 1 endpoint (scan_out[9])   -91.4 ps, 2,714 endpoints (u_l2_path)
shift     -63.6 ps, 2 (net_din_credit)        -17.8 ps, 62 (u_clock_gen scan_en sync)
capture   -2.2 ps, 1 (net_din_credit)         -91.4 ps, 2,734 (u_l2_path)
========  ==================================  ==========================================
