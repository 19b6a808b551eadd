R49 Top ECO of the current commit on R47's routed database
==========================================================

The fill stage run again on R47's routed database (``5_2_route.odb``, unchanged) with the
ECO of commit 6426567: register clock pins whose slew passes the data limit get the clock
repeater as well, and the hold margin is 10 ps. Sign-off: ``signoff run
signoff/corwen_ca.toml -j 12`` with the partition's R41 sign-off folder beside it.

The analysis added clock repeaters on four leaf nets, among them clknet_leaf_60_top_clk_regs
(five of its eight registers), counted hold at +12.4 ps (slow) and +10.1 ps (fast), and
inserted 101 buffers at 91 places with 227 nets routed again (38 minutes, no violation).

==========================  ==============================  ==============================
Figure (sign-off)           R47                             R49
==========================  ==============================  ==============================
setup, SS                   -27.0 ps, 4 endpoints (bank to  -158.4 ps, 7 endpoints
                            bank)                           (in_txn_q to land_entry_q)
hold, TT / FF               -3.0 / -7.6 ps                  -2.9 / -9.1 ps
port register skew, SS      109.3 ps, 21 of 1,420 over      109.2 ps, 21 of 1,420 over
clock slew, TT              591.0 ps, 20 pins               135.7 ps, 7 pins
pulse width                 -168.7 ps on 5 pins             met
slew over 0.2 ns, SS        26 pins                         17 pins (u_bank3/scan_in[4]
                                                            0.274 ns)
==========================  ==============================  ==============================

What it decided: the repeater mends the detoured leaf net's slew and pulse width, but takes
its registers' clock about 175 ps earlier, and setup into them misses by 158 ps. The
analysis times the repeater's new nets without wire, as R43 found for leaf copies; a
repeater on a clock net has to be judged with its new wires, or the detoured net routed
again without a repeater. The hold margin of 10 ps did not move sign-off's hold (the
analysis read +10.1 ps at fast where sign-off reads -9.1 ps on other endpoints). Not run
again within the session.
