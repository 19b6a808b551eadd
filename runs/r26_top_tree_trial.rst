R26 Top tree with buffer distance and leaf diameter limits (failed)
===================================================================

R23's repair at global route ran for over an hour on hold and had not finished. Its
clock-tree database was taken to global route without repair, in a scratch copy, to see
what the repair meets. Before repair, global route read hold -96.4 ps at FF on 1,734
endpoints and setup -177.4 ps at SS, where the tree stage's own repair had left +14.9 ps
and +13.6 ps on placement parasitics. The worst hold path shows where the step comes
from.

::

    clkbuf_3_1_0_top_clk_regs/Y (BUFx12)   fanout 14   66.8 fF   25.1 ps   345.3 ps
    clkbuf_leaf_13_top_clk_regs/Y (BUFx12) fanout 15   12.0 fF  180.9 ps   526.1 ps
    u_l2_path.din_expect_second_q/CLK                                      528.0 ps
    slack (VIOLATED)                                                      -96.4 ps

The leaf buffer's 180.9 ps at FF is nearly all the wire from the branch buffer above it,
which drives 14 leaves over up to 109 um. A query of R23's tree found 34 clock nets whose
farthest sink lies over 50 um from the driver, and 9 over 100 um, among them the leaf
nets of the six fill slots of u_l2_path, whose 288-bit registers span the data path.
Such nets are where global route's detours change the arrival most.

The trial rebuilt the tree from R23's placement with CTS_ARGS adding
``-sink_clustering_max_diameter 30 -distance_between_buffers 50``. It was judged at
global route, without repair, against R23's tree on the same placement.

==================================  =====================  ======================
Figure                              R23 tree               trial tree
==================================  =====================  ======================
hold buffers after the tree         8,254                  7,780
global route, extra iterations      18                     29, converged
setup at global route (SS)          -177.4 ps              -483.5 ps
hold at global route (FF)           -96.4 ps, 1,734 ends   -259.5 ps, 2,015 ends
==================================  =====================  ======================

The trial's tree took the branch nets of the gated l2_din registers over the same
spans (the leaf ``clkbuf_leaf_3_u_l2_path.din_clk`` read 165.8 ps at FF) and made global
route harder, so it was dropped. The top keeps R23's tree. A tree that holds its branch
nets short needs its own trunk and taps, which this run did not build.
