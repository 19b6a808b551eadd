R27 Partition with M5 pairs at 2.7 um
======================================

R27 takes R25's flow with the three fixes of its record (commit 3311838, and 35a6c1f for
the swap list): M5 pairs of the cell grid at 2.7 um instead of 5.4 um, the extraction and
the choice of swaps in a session of their own, and a KLayout technology file written
afresh. It was rebuilt from the floorplan.

The denser grid took routing tracks. Global route converged after 11 extra iterations
(R25: 10), and detailed routing needed more passes (18,444 violations after the first,
R25 14,507) but ended with none. The swap stage found more to do on this route and met
it.

::

    ECO before swaps: setup -62.1 ps (slow), hold 22.2 ps (slow), 5.6 ps (fast), 29 slew violations
    ECO setup round 1: 5 paths within 15.0 ps, 43 cells to SLVT
    ECO slew: 26 pins over 0.19 ns, 17 drivers to SLVT
    ECO after swaps: setup 16.5 ps (slow), hold 22.2 ps (slow), 5.6 ps (fast), 6 slew violations
    ECO: 60 cells swapped on the routed database

``signoff run signoff/corwen_bank.toml -j 8 --record --out build/signoff/full_bank``
took 12 minutes and passed every check but three. Slack failed only because its pending
row had nothing left to cover. The figures are compared with R22's and R25's in the
following table.

=====================  ==========================  ==========================  ==========================
Figure (sign-off)      R22                         R25                         R27
=====================  ==========================  ==========================  ==========================
setup, SS              -54.2 ps (1 endpoint)       +16.4 ps                    +16.5 ps
hold, FF               +3.1 ps                     +9.1 ps                     +5.6 ps
clock slew, TT         74.5 ps at 11 pins          passes                      80.5 ps at 1 pin, 60.4 and
                                                                               60.6 ps at 2 more
slew over 0.2 ns, SS   49 pins, worst 0.267 ns     4 pins, worst 0.345 ns      6 pins, worst 0.233 ns
IR drop, VSS           0.393%                      0.416%                      0.282% (1.97 mV)
routing, drc, lvs      pass                        fail (dropped patches,      pass
                                                   stale KLayout file)
SLVT cells             0                           282                         60 (0.20%, ``make
                                                                               stats-bank``)
=====================  ==========================  ==========================  ==========================

The register at 80.5 ps, ``u_pending.decide_onehot[14]``, is the only one that the tree
builder left on a branch net (``clknet_2_1_0_clk_regs``, 17 loads from y = 4 to 85 um,
36.6 fF of wire), 29 um from the nearest leaf buffer. The next run gives such a register a
leaf buffer of its own beside it, after the tree is built, and the swap stage also takes
leaf buffers whose register pins are slow to SLVT (commit 3f071a3). The six slow pins are
the inputs of placement buffers and of the port register ``alloc_addr_q`` on nets that
detailed routing lengthened. Swaps do not meet them because the wire sets their slew,
and they stay open.

On R27's database ``make stats-bank`` passed (SLVT 0.20%, utilization 64.3%, 16 chains of
333 to 334 flops), ``make scan-flush-bank`` passed on all 16 chains, and ``make
clock-tree-bank`` gave register arrivals of 254.1 to 351.7 ps at SS and 147.1 to 218.9 ps at FF, port registers within 25.3 ps at SS, and 3,511 hold
buffers (2,259 of them on scan hops and 476 on inputs timed from 0 ps).
