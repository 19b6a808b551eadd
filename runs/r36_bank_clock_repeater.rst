R36 Partition with a repeater on its slow clock branch
======================================================

R34 failed sign-off only on electrical: eight inputs at up to 0.2475 ns of slew at SS, all
on ``clknet_2_1_0_clk_regs``. R35 moved the fix into the tree stage and did not finish, so
R36 kept R34's tree and gave the routed-database stage a clock repeater (commit f913c7b).
An extraction of R34's database showed why the pins were slow. The BUFx12 driver at
(38, 26) um has a 59 ps edge at its output, but six SRAM clock buffers, a branch buffer
and two leaf buffers lie 46 to 59 um further north, and the 42 fF of wire brings their
inputs to 0.20 to 0.25 ns. The wire sets the slew, so a larger driver would not help.

The analysis session now lists each clock net with inputs over 0.19 ns in its own
extraction. The fill stage inserts a repeater of the driver's master half way from the
driver to the centre of those inputs, marks its net as a clock net, and routes it with
the other ECO buffers while every other cell stays locked::

    ECO after swaps: setup 21.0 ps (slow), hold 24.7 ps (slow), -3.5 ps (fast), 28 slew violations
    ECO clock slew: net clknet_2_1_0_clk_regs, 9 slow inputs to a BUFx12_ASAP7_75t_L repeater
    ECO buffers: 8 to insert
    [INFO DRT-0199]   Number of violations = 0.
    ECO: 8 buffers inserted and routed

The partition's build folder still held R35's tree stage among its copied inputs, so
``make bank-route`` rebuilt the tree and the route from R34's tree stage as well. They
came out as in R34: the analysis found the same 187 swaps and the same state after them.

Sign-off (``signoff run signoff/corwen_bank.toml -j 6 --record``) failed only on the
stale pending row for electrical, under which nothing failed. With that row removed, the
second run gave **SIGNOFF PASS** with 28 checks passed.

========================  ==========================  ==========================
Figure (sign-off)         R34                         R36
========================  ==========================  ==========================
setup, SS                 +21.7 ps                    +21.6 ps
hold, FF                  +4.8 ps                     +5.8 ps
slew over 0.2 ns, SS      8 pins, worst 0.2475 ns     none, worst 0.189 ns
clock slew, TT            31.7 ps                     31.7 ps
port register skew, SS    29.2 ps                     30.0 ps
IR drop                   0.292%                      0.235%
placed cells              30,215                      30,216
========================  ==========================  ==========================

The project's own checks on R36 all passed. Design statistics (``make stats-bank``) gave
0.62% SLVT cells, 65.1% utilization and 16 chains of 333 to 334 flops, and
``make scan-flush-bank`` flushed all 16 chains. The static IR check gave 0.223% on VDD
and 0.169% on VSS in the storm workload (``make ir-bank-storm``) and 0.089% and 0.114% in
the shift workload (``make ir-bank-shift``), against the partition's 0.4%. ``make bank-views`` rewrote the hand-off views from
R36, each corner in a session of its own.
