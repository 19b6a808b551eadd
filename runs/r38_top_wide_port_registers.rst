R38 Top with port registers within ten levels of logic and scan outputs timed at 350 ps
=======================================================================================

R37 left the top's port register skew at 120.4 ps at SS against sign-off's 50 ps, on 77
registers that the tree's balance did not count as port registers: it followed only
buffers and inverters from a port, so the u_l2_path.g_probe_bank slot registers (120 ps
early) and probe_pop (90 ps late) were left out. R37's scan outputs had been timed in the
flow at shift's 500 ps, and scan_out[4] missed func's 350 ps by 31.2 ps.

R38 was built from R37's placement with commit bb8f791's clock-tree script and the flow
mode's scan outputs in one cycle at 350 ps (commit c707a2f), against R36's views of the
partition:

- cts.tcl takes as port registers those within ten levels of logic of a port, with the
  control ports (clock, resets, test controls) and nets of more than 400 loads left out.
  It found 1,455 port registers, 1,443 of the 1,467 that sign-off counts, and balanced
  them with 170 delay buffers on the leaf drivers. The tree's repair inserted 3,241 hold
  buffers (R37: 4,406).
- Global route converged with no overflow. The two repair rounds, each in a session of
  its own (``make top-grt``), took setup from -116.0 ps to -1.2 ps and then to +21.1 ps,
  with hold at -11.9 ps at the fast corner and 60 slew violations left.
- The detailed router ended with no violation after 10 passes in 38 minutes on 12
  threads.

Sign-off (``signoff run signoff/corwen_ca.toml -j 14 --record``, with R36's views and GDS)
ended SIGNOFF OPEN with 25 checks passed: routing, DRC, LVS, crossings, exceptions,
levels and IR (1.898%) passed, and only macros, slack, clocks and electrical stayed open,
each under its pending row.

==========================  ==============================  ==============================
Figure (sign-off)           R37                             R38
==========================  ==============================  ==============================
sign-off                    FAIL, 19 passed                 OPEN, 25 passed
setup, SS, func             -22.6 ps on 21 endpoints        -44.6 ps on 12 endpoints
output setup, SS, func      -31.2 ps on 1 port (scan_out)   met
shift output setup, SS      -39.8 ps on 1 port              -19.9 ps on 2 ports
shift setup, SS             -1.9 ps                         -13.7 ps on 3 endpoints
hold, SS / FF               -2.2 ps / met                   -3.5 ps / -15.0 ps (15)
port register skew, SS      120.4 ps, 77 registers over     106.9 ps, 12 registers over
port register skew, TT, FF  89.7 ps, 76.8 ps                92.3 ps, 81.3 ps
clock slew, TT              122.5 ps on 10 pins             100.8 ps on 6 pins
slew over 0.2 ns, SS        213 pins, worst 0.286 ns        190 pins, worst 0.295 ns
slew over 0.2 ns, TT / FF   55 / 50 pins                    46 / 43 pins
IR drop                     1.898%                          1.898%
placed cells, top           52,347                          52,341
==========================  ==============================  ==============================

What stays open, and where it comes from:

- **Setup.** The worst func path runs from u_fwd_buffer.u_decoder.poison_q to the
  u_l2_path.net_dout registers (net_dout[69]), the same source as in R37's worst paths.
  Global-route repair had left the top at +21.1 ps, so the 66 ps between its estimate and
  sign-off's came with detailed routing and extraction. The shift misses are the scan
  output of a partition chain end (scan_out[75] from u_bank3) and scan_in[21] to u_bank0.
- **Hold.** The 15 endpoints at FF are issue_info_q registers fed from
  g_fill_info[49].info_q; the repair rounds had left -11.9 ps there at the flow's fast
  corner. The SS miss is the l2_din[234] input to u_l2_path.din_data_q[234].
- **Port register skew.** Of 1,422 port registers at SS, 12 remain over the limit; the
  latest is u_l2_path.fill_done[3] at 0.842 ns against a mean of 0.735 ns.
- **Clock slew.** The worst register clock pin is u_l2_path.probe_pop[1] at 100.8 ps at
  TT.
- **Electrical.** The worst pins are the scan outputs, whose port buffers drive the
  crossing of a partition on M7 to the die edge (scan_out[77] at 0.295 ns), and the input
  of a clock leaf buffer (clkbuf_leaf_56_top_clk at 0.256 ns).

These are the misses that an ECO on the routed database is for: the routed database is
extracted, and its late paths, early endpoints and slow pins are met by swaps, stronger
port drivers and buffers, with only those cells moved and their nets routed again
(flow/corwen_ca/eco.tcl, after this run). The project's own checks were not run on R38's
databases; the machine that held them was replaced before they were.
