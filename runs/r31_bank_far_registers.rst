R31 Partition with far registers on leaf buffers of their own (failed)
======================================================================

R31 rebuilt R30 from its placement (commit 92bd6a5). After the tree, every register more
than 15 um from its leaf buffer was taken off its leaf, in groups of at most 20 um, and
each group got a BUFx12 of the leaf buffer's kind at its centre, fed from the leaf
buffer's own input net. This added 408 buffers (R30's split: 212).

The swap stage first stopped in OpenSTA (an assertion in ``Path::prevArc``): it read the
early paths' points while swapping flops to RVT for hold, which left the remaining paths
stale. With the flops listed before any swap, it swapped two launching flops to RVT and
then read -1,083.1 ps of setup at the slow corner. The stage was changed to report hold
paths only, and R31's fill stage was run again.

::

    ECO setup round 1: 53 paths within 15.0 ps, 129 cells to SLVT
    ECO slew: 43 pins over 0.19 ns, 28 drivers to SLVT
    ECO hold: 2 paths within 5.0 ps at the fast corner, none swapped
    ECO after swaps: setup 15.3 ps (slow), hold 23.7 ps (slow), -7.2 ps (fast), 17 slew violations

Sign-off met clocks for the first time since R20, and missed two other classes, as
compared in the following table.

========================  ==========================  ==========================
Figure (sign-off)         R30                         R31
========================  ==========================  ==========================
clock slew, TT            92.6 ps at 14 pins          passes
port register skew, SS    52.2 ps at 1 of 377         passes
slew over 0.2 ns, SS      none                        17 pins, worst 0.254 ns at
                                                      ``clkbuf_sram_2/A``
hold, FF                  +5.5 ps                     -7.2 ps at an SRAM data input
========================  ==========================  ==========================

The slow pins are the inputs of the SRAMs' own clock buffers, which hang on the branch
nets that feed the leaf buffers (flow/corwen_bank/cts.tcl). The new leaf buffers loaded
those branch nets, whose slew at their far loads then reached 0.254 ns. The SRAM clocks
moved later with them, and hold at one tag SRAM's write data input fell to -7.2 ps.

R30's split was restored (commit b5bbe54), and R30 stands as the partition's run. A tree
that meets both would give the far registers' buffers a branch of their own, or feed the
SRAM clock buffers from a net that no split loads. No such run has been made.
