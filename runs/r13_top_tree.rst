R13 Top ports, clock tree and global route
==========================================

The top's floorplan placed its 1,661 ports with PLACED status, and the placement stage's
pin placer moved every one of them onto M4 and M5 all round the die, partitions included::

    place_pins -hor_layers M4 -ver_layers M5
    [INFO PPL-0002] Number of I/O             1661

Every top placement before this run had its ports there. The ports are now FIRM, the pin
placer places none, and the floorplan fails on a port left movable (commit 3b3b463). The
network and L2 ports lie on M7 over the middle 200 um of the north and south edges.

The top's tree is built from the five domain clock gates. The buffer SRAMs' clock pins
are taken off the net before the tree and hung on its register leaves after it, as in
the partition. The tree builder balanced the clock generator's 14 flops, on the free
``clk``, to the deepest registers (827 ps), and it clocks a functional gate 100 to 300 ps
ahead of its registers. Gates enabled straight from an input port then missed setup by up
to 45 ps (``u_l2_path.u_cg_din``, from ``l2_din_valid`` with a 350 ps budget). After the
first repair the flow delays the clock of such a gate by one to three buffers (useful
skew), and repairs again. A chain that starts on a ring-domain flop met both the ring
crossing's bound and its hold in the flow's mode, where both clocks reach it, and repair
could meet neither (setup -220 ps, hold -100 ps). The flow now times the scan inputs
against ``clk`` alone, as sign-off's ``func`` holds them at 0.

The clock figures, from ``make clock-tree-top`` on the tree's database with the ports in
place (commit afe886b) and placement parasitics in mode ``func``, are given in the
following table. The partition's own insertion (R12's database, ``make clock-tree-bank``)
is 271.8 ps slow and 155.5 ps fast, so its registers arrive 57 ps (slow) and 22 ps (fast)
before the top's mean.

==========================  ==========  ==================  ==================
Group                       Pins        Slow mean (ps)      Fast mean (ps)
==========================  ==========  ==================  ==================
Top registers on clk        10,509      805.7 (208 wide)    430.6 (140 wide)
Top registers on ring_clk   352         181.6               94.0
Partition clk pins          4           477.3               253.1
==========================  ==========  ==================  ==================

The tree's repair inserted 8,508 hold buffers and left setup +10.6 ps and hold +15.3 ps
at the slow corner, and hold +15.0 ps at the fast one, in the flow's timer. The spread of
the top's register arrivals, 208 ps, is far wider than sign-off's 30 ps window for
registers on port paths, so the clocks check is expected to fail at the top until the
tree is built for it.

With the ports on M7, global routing reported 12,663 congested gcells after five extra
iterations. The report lists at most 10,000 of a kind, and all 10,000 vertical ones had a
capacity of 0 over the partitions, where the top has only M7, with the port nets that
cross them as their sources. The power grid's M6 to M8 via stacks stand on a 5.4 um grid
there with 0.27 um M7 pads, so the ports were then kept 0.6 um clear of that grid (commit
afe886b): 10,728 congested gcells after five extra iterations, 8,461 after twenty and
14,981 after twenty-five, again with capacity 0 over the partitions. Removing the region
adjustment that closed M2 to M6 over the partitions left the count at 10,728, so that
was not the cause either, and the change was not kept. What takes M7's capacity over the
partitions in the global router is not found yet, and the top was not routed. Excerpt:
r13_top_excerpt.txt.
