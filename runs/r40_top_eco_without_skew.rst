R40 Top: R39's routed database through the ECO again, without its port skew section
===================================================================================

R39's ECO moved port registers' clock pins and delayed others from the flow's own mean
arrival, and sign-off then found 256 of 1,420 port registers over the 50 ps limit. To
tell what the ECO had done from what the placement and tree had left, the fill stage was
run again on R39's routed database (``5_2_route.odb``, unchanged) with the port skew
section off (``set eco_port_skew 0``, commit 6cf3fe3). The swaps, resizes, slew and clock
repeaters and hold buffers were found and applied as in R39, and the touched nets routed
again with no violation. Sign-off: ``signoff run signoff/corwen_ca.toml -j 14 --out
build/signoff/r40_ca``, with R39's partition views.

==========================  ==============================  ==============================
Figure (sign-off)           R39 (ECO with skew moves)       R40 (ECO without them)
==========================  ==============================  ==============================
verdict                     SIGNOFF FAIL, 25 passed         SIGNOFF FAIL, 25 passed
output setup, SS, func      -46.8 ps (net_dout[7])          -39.4 ps (net_dout[7])
hold, SS, func              -43.5 ps on 70 (l2_din)         -36.2 ps on 79 (skid_q to
                                                            l2_dout)
hold, FF, func              -58.1 ps on 171                 -23.5 ps on 149
port register skew, SS      95.7 ps, 256 of 1,420 over      89.1 ps, 178 of 1,420 over
                                                            (63 over at FF)
slew over 0.2 ns, SS        13 pins                         4 pins (u_cg_bank3.u_icg/SE,
                                                            0.305 ns)
fanout                      50 on one leaf (limit 32)       met
==========================  ==============================  ==============================

What it decided: most of R39's port skew came with its new placement and tree, not with
the ECO's clock pin moves, since 178 registers stayed over without them. The moves made
the fanout miss and part of the hold misses. The port registers over the limit are late
against the mean (the latest net_dout registers about 90 ps at SS), which is also what
makes the output setup miss on net_dout[7] and the hold misses from the input ports.
This run's figures were not recorded in runs/signoff.csv and the project's own checks
were not run on it. Its database was lost with the machine before it could be read
further.
