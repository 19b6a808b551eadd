R52 Two ECO rounds with the repeater and move limits, on R47's routed database
===============================================================================

R47's routed database through ``make top-route top-gds`` with the sources of commit 45b1d95:
the two ECO rounds of R51 with a clock repeater limited to 12 inputs in groups along x, and
a late port register moved at most 25 um and two to a leaf. Both rounds' access lists held
the two pins of R50's and R51's DRT-1231 stops (u_fwd_buffer.in_valid_q/D and
u_l2_path.skid_q[264]/SI, as the router had printed them) from the start, so neither route
stopped. Commit 4ab048f made the two pins a list of the flow's own
(eco_access_seed.txt), but wrote them without their registers' names' suffix, and R53's
route found neither in its database; the list was withdrawn, and the retry of commit
3ab4fae stands. Sign-off:
``signoff run signoff/corwen_ca.toml -j 12 --record``, with the partition's R41 sign-off
folder beside it.

==========================  ==============================  ==============================
Step                        Round 1 (on R47's route)        Round 2 (on round 1's)
==========================  ==============================  ==============================
port registers moved        11 to another leaf              7 to another leaf
hold buffers made plain     53                              8
clock repeaters             count not kept                  none
partitions' clocks          u_cg_bank1 to SLVT, as R51      none
routed again                no violation (the stage 38      no violation (the round's
                            min, 43.6 GB at its peak)       session about 23 min)
==========================  ==============================  ==============================

==========================  ==============================  ==============================
Figure (sign-off)           R51                             R52
==========================  ==============================  ==============================
setup, SS                   +6.7 ps between registers;      +6.5 ps, every corner and mode
                            output setup -46.3 ps           met
hold, all corners           -26.8 ps at FF                  +9.0 ps, every corner and mode
port register skew, SS      84.4 ps, 33 of 1,420 over       84.6 ps, 16 of 1,420 over
                                                            (u_l2_path.stage_data_q[26]
                                                            late); TT 59.6 ps, FF 55.3 ps
                                                            (din_data_q[244])
port register skew,         early scan-end register         19 of 1,467 over
capture mode                                                (u_l2_path.g_probe_bank[3].
                                                            g_slot[0].slot_q[7], 108 ps
                                                            early)
clock slew                  111.0 ps at TT, 24 pins         met
fanout                      35 (limit 32)                   met
slew over 0.2 ns, SS        scan_out[70], 0.2021 ns         scan_out[70], 0.2022 ns
==========================  ==============================  ==============================

The run's verdict was SIGNOFF FAIL with 25 checks passed, and the FAIL came from the lock
of the pending list alone: the row ``corwen_ca:slack`` had nothing left failing. Slack is
met at every corner in all three modes (setup_slack_ns 0.006541, hold_slack_ns 0.009005);
clocks (port register skew) and electrical (one pin) stay open, and routing, DRC, LVS,
levels, macros, IR and power pass as in R51. Design statistics (``make stats-top``) pass:
SLVT 1.62% of cells, utilization 48.4%. Flat timing, the top's views and the gate-level
scripts were not run on R52.

What it decided: the limits of commit 45b1d95 close what R51's overloaded leaf opened
(output setup, hold, clock slew and fanout), so the slack row leaves signoff/pending. What
remains is the skew of 16 port registers at SS (the worst late, on stage_data_q[26], which
no leaf within 25 um could take), 19 in capture mode with the scan-end register before
scan_out[7] early by 108 ps, and 2.2 ps of slew over the limit on scan_out[70].

R52 ran in a build folder on the machine that was then replaced, and that folder did not
survive: its sign-off report, its --record figures and its routed picture are not in
runs/, which keep R51's. The figures above were read from its report and logs before the
machine was replaced. The ``make signoff`` of commit 4ab048f from a clean checkout (R53)
rebuilds the same flow from the RTL.
