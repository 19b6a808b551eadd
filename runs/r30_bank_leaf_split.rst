R30 Partition with wide leaves split after the tree
====================================================

R30 rebuilt R28 from its placement with one change (commit a8c56be). After the tree is
built, a leaf whose registers span more than 20 um on either axis is split at its widest
gap, and the far part gets a BUFx12 of its own at its centre, fed from the leaf buffer's
own input net. This split 212 leaves. Detailed routing ended with no violation, and the
swap stage met every slow pin that its extraction saw.

::

    Wide leaf nets split: 212
    ECO before swaps: setup -68.5 ps (slow), hold 29.2 ps (slow), 9.0 ps (fast), 27 slew violations
    ECO setup round 1: 26 paths within 15.0 ps, 54 cells to SLVT
    ECO slew: 20 pins over 0.19 ns, 19 drivers to SLVT
    ECO after swaps: setup 27.4 ps (slow), hold 27.2 ps (slow), 5.5 ps (fast), 0 slew violations

Sign-off (``signoff run signoff/corwen_bank.toml -j 8 --record``) passed 26 checks,
electrical among them for the first time since R20 (its pending row, now with nothing
under it, failed the run). Clocks stayed open, as compared in the following table.

========================  ==========================  ==========================
Figure (sign-off)         R28                         R30
========================  ==========================  ==========================
setup, SS                 +16.9 ps                    +27.4 ps
hold, FF                  +6.9 ps                     +5.5 ps
slew over 0.2 ns, SS      4 pins, worst 0.2076 ns     none
clock slew, TT            70.8 ps at 7 pins           92.6 ps at 14 pins
port register skew, SS    25.2 ps                     52.2 ps at 1 of 377 (limit 50)
IR drop                   0.274%                      0.281%
placed cells              29,702                      29,974
========================  ==========================  ==========================

All 14 slow clock pins are on one leaf, ``clknet_3_4__leaf_u_snoop.compare_clk``, below a
snoop stage's clock gate. Its registers span less than 20 um, so it was not split, but its
buffer stands 31 um from the farthest of them (x = 44.8 to 75.5 um). The split had looked
at the registers' spread and not at their distance from the buffer. The port register
over its skew limit, ``u_pending.g_entry[34].address[8]``, arrives 52.2 ps after the port
registers' mean at SS on a leaf of the split.

The next run (commit 92bd6a5) takes every register more than 15 um from its leaf buffer
off the leaf, in groups of at most 20 um, each with a buffer of its own.
