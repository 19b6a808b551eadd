R47 Top from R41's placement: tree buffers at their loads, gates up the tree, sign-off's windows
================================================================================================

The top rebuilt from R41's placement (``3_place.odb`` of the clean-checkout build of
ed5af3a; R48 showed that a clean checkout places it again identically) with the partition
views of R41, through the clock tree, global route, detailed route, the ECO, the GDS and
sign-off. Its sources are those of commit 5c41156: the tree and its repair were built
before the scan-port windows entered constraints.tcl, which is what commit cf20fb7 makes
the flow do; the first repair round at global route stopped (below) and the stage was run
again with grt_layers.tcl; the ECO ran once with the detailed route's 16 markers left in
(stopped at its own route, which kept them) and again with eco_apply.tcl as committed.

**What was read first.** On R41's tree 54 clock tree buffers stood more than 25 um from the
centre of their loads, most of them at x = 117.5 and 154.7 um, the halo edges of the two
buffer SRAMs, where the tree builder had put branch points that fell on the SRAMs. The leaf
buffer of u_issue_arb.req_q[3] drove twelve registers 90 um away (130 ps of clock slew at
TT in R41 and R46).

**Tree.** 110 tree buffers moved to the centre of their loads, leaves first, off the macros;
ten moves of gate clock pins up the tree took the u_l2_path din and out gates, the
u_req_fanout slot gates and its request gate from +74.6 to +43.3 ps late to within 6 ps of
the mean; 178 delay buffers balanced early port registers. Before repair the slow corner
read setup -193.4 ps and hold -137.1 ps, as R48. The repair ended at setup +24.1 ps and hold
+15.3 ps (slow), +15.0 ps (fast), with 2,547 hold buffers (R41: 8,832). On the placement
estimate (``make top-port-skew PORT_SKEW_ODB=4_cts.odb PORT_SKEW_PARASITICS=placement``)
one port register of 1,452 was over 50 ps from the mean (u_l2_path.u_cg_stage's, +70.7 ps).

**Global route.** The route took 15 minutes and 30 extra iterations and detoured nets round
the congestion beside the east SRAM's pin edge (x 157 to 166 um, y 98 to 167 um): 805,599
um of wire against R41's 746,376 after its repair, net1130 routed over 439 um for a 90 um
span. Before repair setup read -961.7 ps, hold -242.8 ps, 952 slew violations (R41: -124.0
ps, -37.3 ps, 392). The first repair round stopped in its incremental route with an edge's
usage read as 65535 (GRT-0228); the rounds had routed with routing.tcl's 0.25 on every layer
over a route made with 0.20 and 0.15, and with the stage's own adjustments
(grt_layers.tcl) the rounds passed: 2,348 cells added, then setup -82.9 ps; after the second
round setup -3.8 ps, hold +9.8 ps (fast), 34 slew violations. The repair's reference
register was chosen after the global-route parasitics (u_fwd_buffer.test_addr_q[0]).

**Detailed route.** 2 h 2 min on 12 threads, the first hour beside R48; 37,892 markers after
the first pass (R41: 26,359), and after the 30th pass 16 M7 spacing markers between
l2_din[152] and a VSS strap over u_bank0. The ECO's route alone kept them (stopped); with the
marked net routed again by the ECO (eco_apply.tcl) the ECO routed with no violation.

**ECO.** The analysis, reading the SDC after its extraction, saw setup -80.3 ps and hold
-4.1 ps (slow) and 20 of 1,451 port registers over 50 ps; it swapped 693 cells on the late
paths and 166 slow drivers to SLVT, resized 17 port drivers and inserted 24 buffers; 78 nets
were routed again.

**Sign-off** (``signoff run signoff/corwen_ca.toml -j 12``, without the partition's sign-off
folder beside it, so that levels failed and power and IR did not count the partitions'
power; those three are not judged from this run): 24 checks passed, macros among them (the
partition's M6 obstruction is back in its master), routing, DRC and LVS.

==========================  ==============================  ==============================
Figure (sign-off)           R46                             R47
==========================  ==============================  ==============================
setup, SS                   met (func), output -39.4 ps     -27.0 ps on 4 endpoints
                            (net_dout[7])                   (u_bank1/out_valid to
                                                            u_bank3/out_pop); output
                                                            setup met
hold, SS / TT / FF          -36.1 / -24.1 / -23.5 ps        met / -3.0 / -7.6 ps (6 and 8
                                                            endpoints, skid_q to l2_dout)
shift output, capture in    -23.1 ps, -12.2 ps              met, met
port register skew, SS      89.2 ps, 179 of 1,420 over      109.3 ps, 21 of 1,420 over
clock slew, TT              130.1 ps, 36 pins               591.0 ps, 20 pins (one leaf net
                                                            routed round the congestion)
pulse width                 met                             -168.7 ps at SS on 5 pins (the
                                                            same leaf net)
slew over 0.2 ns            3 pins at SS                    26 pins at SS (20 of them the
                                                            same leaf net)
macros                      open (M6 obstruction)           pass
==========================  ==============================  ==============================

What it decided: moving the tree's buffers to their loads takes two thirds of the top's hold
buffers away and most of the port register skew; the hold misses and the capture and shift
port windows close with the ECO reading the SDC after its parasitics. The global route over
the moved tree is longer and detoured, and one clock leaf net (clkbuf_leaf_60_top_clk_regs,
registers within 25 um, 75 fF of wire) came out of it slow; the ECO's clock slew repeater
now also takes register clock pins (R49). Open: the port registers of
u_l2_path.g_probe_bank[3].g_slot[0] (early, -109 ps) and u_l2_path.din_data_q[259] (late,
+99 ps at TT), and setup between two partitions.
