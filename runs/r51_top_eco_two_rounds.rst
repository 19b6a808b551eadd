R51 Two ECO rounds on R47's routed database
===========================================

R47's routed database (``5_2_route.odb``, R41's placement through the tree and routes of
commit 5c41156) through ``make top-route top-gds`` with the ECO in two rounds: round 1 in the
fill stage with the analysis of commit 870dc06, round 2 in a session of its own
(``eco_round.tcl``) with the same analysis and the retry of commit 3ab4fae. Sign-off:
``signoff run signoff/corwen_ca.toml -j 12 --record``, with the partition's R41 sign-off
folder beside it; runs/signoff.csv holds its figures for corwen_ca.

Round 1's first start stopped on a name clash in the analysis (commit cb28481 mends it);
its second start's detailed route stopped after 25 minutes with DRT-1231 on
u_fwd_buffer.in_valid_q/D, was routed again in the same session and ended its 30 passes
with 346 markers on nets that the round had not touched (commit 3ab4fae: a fresh session
instead). The third start ran with that pin in ``eco_r1_access.txt``, and round 2 with it
and u_l2_path.skid_q[264]/SI, the pin of R50's stop; neither route stopped.

==========================  ==============================  ==============================
Step                        Round 1 (on R47's route)        Round 2 (on round 1's)
==========================  ==============================  ==============================
analysis reads, before      setup -80.3 ps, hold -8.0 ps    setup -55.4 ps, hold -27.6 ps
                            (FF), 286 slew violations       (FF), 3 slew violations
clock repeaters             10 nets (clknet_leaf_60 among   2 nets (35 net_dout registers
                            them)                           of clknet_leaf_5 on one)
port registers moved        60 to another leaf, 3 delayed   4 to another leaf
hold buffers made plain     53                              9
partitions' clocks          u_cg_bank1 to SLVT: u_bank1 to  none
                            u_bank3 -27.0 to -12.3 ps,
                            +1.0 ps after the swaps on
                            the crossing the other way
analysis reads, after       setup +1.0 ps, hold +15.7 /     setup +6.3 ps, hold +15.7 /
                            +10.1 ps, 30 slew violations    +10.0 ps, 2 slew violations
routed again                461 nets, no violation (the     no violation (the round's
                            stage 39 min, 43.8 GB at its    session 23 min)
                            peak)
==========================  ==============================  ==============================

Sign-off: SIGNOFF OPEN, 25 checks passed; slack, clocks and electrical open under
signoff/pending.

==========================  ==============================  ==============================
Figure (sign-off)           R49                             R51
==========================  ==============================  ==============================
setup, SS                   -158.4 ps, 7 endpoints          +6.7 ps (u_bank1 to u_bank3)
output setup, SS            met                             -46.3 ps, 4 of 746 net_dout
hold, SS / TT / FF          +6.6 / -2.9 / -9.1 ps           +15.8 / -12.3 / -26.8 ps
                                                            (stage_data_q to net_dout,
                                                            20 endpoints at FF)
port register skew, SS      109.2 ps, 21 of 1,420 over      84.4 ps, 33 of 1,420 over
clock slew, TT              135.7 ps, 7 pins                111.0 ps, 24 pins
slew over 0.2 ns, SS        17 pins                         1 pin (scan_out[70], 0.2021 ns)
fanout                      met                             35 on eco_r2_clock_1 (limit 32)
IR, power, DRC, LVS         pass                            pass (IR 1.898%, 142 mW)
==========================  ==============================  ==============================

What it decided: the rounds close what R49 left in the core paths. Setup between registers
is met at every corner; the hold buffers on the land_entry_q paths were made plain buffers,
and the u_bank1/u_bank3 crossing met with u_cg_bank1 on SLVT. The new misses all lie on the
net_dout registers of u_l2_path's net_out gate, and they come from the clock. Round 1 moved
60 late port registers to other leaves up to 50 um away, 38 of them onto
clknet_leaf_5_u_l2_path.net_out_clk, and in round 2 35 registers of that leaf were over the
clock slew limit. Round 2 gave all 35 one repeater: fanout 35, 111 ps of clock slew at TT,
the net_dout registers late (port skew 33 over), and their hold from stage_data_q and
output setup missed. The l2_din registers behind round 1's clock repeaters
(din_data_q[258], [259], [270], [273]) read 60 ps late in round 2. Commit 45b1d95 limits
a repeater to 12 inputs and a move to 25 um and two registers a leaf; run R52 tries it.

Flat timing on R51 (``make flat-timing FLAT_TOP_RUN=build/signoff/r51_ca``, both netlists,
each copy of the partition with the partition's own sign-off extraction, one corner a
session): func setup -79.3 ps at slow on 13 endpoints (the net_dout[112] output port) and
hold -26.8 ps at fast on 20 (u_l2_path.net_dout[3]/D); capture -78.9 / -26.8 ps; shift
passes, setup +43.9 ps and hold +10.5 ps. Design statistics (``make stats-top``): SLVT
1.62% of cells, utilization 48.4%, 16 chains of 678 to 679 flops. The other scripts were not
run on R51.
