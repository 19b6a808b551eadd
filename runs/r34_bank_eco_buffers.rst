R34 Partition with buffers inserted and routed on the routed database
=====================================================================

R32 met the clock class but left 28 pins over 0.2 ns of slew and one hold miss of 3.5 ps
that the threshold-voltage swaps of the routed-database stage cannot mend. R34 kept R32's
tree stage (its restriction of leaf moves to gated leaves moved the same 162 leaves, all
of which were below clock gates) and added buffers to the routed-database stage (commit
35aae6b):

- The analysis session, on its own extraction of the routed database, lists a BUFx4 for
  each signal net that still has a pin over 0.19 ns after the swaps: beside the driver
  where every load is slow (the driver is too weak for its wire), else half way from the
  driver to the slow loads, taking those. Clock nets are left to the tree.
- It lists a BUFx2 before each endpoint within 2 ps of hold at the fast corner that has
  at least 60 ps of setup at the slow corner.
- The fill stage takes out the fill that routing ran with, inserts the buffers with every
  other cell locked, legalizes, destroys the wires of the touched nets, routes them by an
  incremental global route and the detailed router, and places fill again.

::

    ECO after swaps: setup 21.0 ps (slow), hold 24.7 ps (slow), -3.5 ps (fast), 28 slew violations
    ECO buffers: 7 to insert
    [INFO DRT-0199]   Number of violations = 302.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 7 buffers inserted and routed

Sign-off passed 26 checks; hold rose to +4.8 ps at FF and every signal pin met its slew.
Only the inputs of the SRAM clock buffers stayed over 0.2 ns (8 pins, worst
``clkbuf_sram_2/A`` at 0.2475 ns at SS), as in R32, and the run failed on them and on the
clocks pending row, under which nothing fails any more.

========================  ==========================  ==========================
Figure (sign-off)         R32                         R34
========================  ==========================  ==========================
setup, SS                 +21.0 ps                    +21.7 ps
hold, FF                  -3.5 ps at 1 endpoint       +4.8 ps
slew over 0.2 ns, SS      28 pins, worst 0.317 ns     8 pins, worst 0.2475 ns
clock slew, TT            31.7 ps                     31.7 ps
port register skew, SS    29.1 ps                     29.2 ps
IR drop                   0.292%                      0.292%
placed cells              30,208                      30,215
========================  ==========================  ==========================

The eight pins are on ``clknet_2_1_0_clk_regs``, a branch net of the ungated tree that
feeds six SRAM clock buffers along the partition's north edge and eleven other buffers,
over 73 x 80 um, from one BUFx12 at (38.1, 25.5) um. R30 had the same net and met 0.2 ns
narrowly; R32's routing did not. The next run (R35) gives three or more SRAMs on one feed
net a branch buffer of their own, fed from the same level.
