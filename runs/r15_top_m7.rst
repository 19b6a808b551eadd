R15 Top global route across the partitions
==========================================

R13 left the top's global route with thousands of congested gcells, each vertical one
with a capacity of 0 over a partition. The report gives the capacity of the two-
dimensional grid, which is the sum over the vertical layers, so M7 had none there either.
The cause was isolated in scratch sessions on R13's clock-tree database, routing only the
578 nets of ``l2_dout`` and ``net_din`` (every other signal net made special) with 30
extra iterations. The route of ``l2_dout[101]``, whose port lies on the south edge at
x = 180.7 um, was read from each run's guides.

=========================================  ==================  ==============================
Top database as read by the router         M7 resources        Route of ``l2_dout[101]``
=========================================  ==================  ==============================
Abstract as written (M1 to M6 obstructed)   468,140            through the channel, then on
                                                                M2 and M3 across the partition
Same, power grid removed                    470,490            same
Abstract without its M6 obstruction,        1,270,480          straight down on M7 at the
M6 blocked by a routing obstruction                            port's x
=========================================  ==================  ==============================

The power grid's via stacks were therefore not the cause. With the M6 obstruction in the
partition's abstract, the global router gave M7 above the partition no capacity, and it
took every north-south bus round or through the partitions on layers that the abstract
blocks. The top now reads a copy of the abstract without the M6 obstruction
(``make top-abstract`` writes ``corwen_bank_top.lef``), and flow/corwen_ca/routing.tcl
blocks M6 over each partition's outline with a routing obstruction, which the detailed
router also honours. The hand-off abstract and sign-off keep the full obstruction.

The top was rebuilt from synthesis with the change, on the partition's clock-tree
abstract (R12's database). Placement and the tree gave setup +8.6 ps and hold +14.2 ps
(slow) and +15.0 ps (fast) in the flow's timer, with 6,715 hold buffers against R13's
8,508. Global routing then reported 118 congested gcells after five extra iterations,
against R13's 12,663, all horizontal and in the spine around the buffer SRAMs and the
partitions' pin edges.

The stock global-route stage then repairs timing with global-route parasitics. In the
flow's mode ``scan_en`` is free, so the scan inputs are timed against the 1 ns clock,
and the worst endpoint was a chain link (``u_l2_path.g_fill[4].slot_q[107]/SI``,
-132.8 ps, TNS -6,194 ps). Repair ran 26 minutes, left -112.8 ps there, and its buffers
made the incremental route fail::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 15%
    [ERROR GRT-0116] Global routing finished with congestion.

Shift runs at 5 ns, and sign-off times the scan inputs in mode ``shift`` against the
shift clocks, so the top now skips the repair at global route
(``SKIP_INCREMENTAL_REPAIR``). Timing is repaired after the tree and judged by sign-off
in each mode.

Without that repair the global route ended with no overflow after 38 minutes (M7 at
17% of its tracks, M2 to M6 at 25 to 34%). The detailed router's first pass, on six
threads, ended with 26,757 violations after 54 minutes and 23 GB of memory (114,342
components with fill, 52,677 nets). The run was stopped there to leave the machine to
the partition, so the top has no routed database yet.
