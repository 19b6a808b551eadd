R28 Partition with a leaf buffer for the register on a branch net
=================================================================

R28 rebuilt R27 from its placement with two changes (commit 3f071a3). After the tree is
built, a register that the tree builder left on a branch net gets a BUFx4 leaf buffer
of its own beside it, fed from the branch. The swap stage also takes leaf buffers whose
register clock pins are over 62 ps at the slow corner to SLVT.

::

    Register u_pending.decide_onehot\[14\]$_DFF_P_ on branch clknet_2_1_0_clk_regs gets leaf buffer clkbuf_branch_0
    ECO before swaps: setup -57.6 ps (slow), hold 20.8 ps (slow), 10.1 ps (fast), 38 slew violations
    ECO clock: leaf buffers of register clock pins over 62.0 ps to SLVT: 4
    ECO after swaps: setup 16.9 ps (slow), hold 20.8 ps (slow), 6.9 ps (fast), 4 slew violations
    ECO: 45 cells swapped on the routed database

Detailed routing ended with no violation. Sign-off (``signoff run
signoff/corwen_bank.toml -j 8 --record``) passed 25 checks. Slack failed only on its
stale pending row. Two checks stay open, with the following figures.

=====================  ==========================  ==========================
Check                  R27                         R28
=====================  ==========================  ==========================
setup, SS              +16.5 ps                    +16.9 ps
hold, FF               +5.6 ps                     +6.9 ps
clock slew, TT         80.5 ps at 1 pin (branch)   70.8 ps at 7 pins
slew over 0.2 ns, SS   6 pins, worst 0.233 ns      4 pins, worst 0.2076 ns
IR drop                0.282%                      0.274%
=====================  ==========================  ==========================

The register on the branch net now meets its clock slew. The 7 pins over 60 ps are on
two leaves below clock gates. The leaf of pending entry 35,
``clknet_2_2__leaf_u_pending.g_entry[35].address_clk``, carries 10 registers spread over
27 x 27 um (21.8 fF of wire) at up to 70.8 ps, with an SLVT BUFx12 driver. The leaf of
probe row 10 spreads over 33 x 42 um at 66.4 ps. The tree builder's 20 um cluster
diameter does not hold below those gates, and a faster driver does not help, since the
wire sets the slew.

The next run (commit a8c56be) splits every leaf whose registers span more than 20 um on
either axis, after the tree is built and before timing repair. The far group gets a
buffer of the driver's kind at its centre, fed from the same net. On R28's placement
this split 212 leaves.
