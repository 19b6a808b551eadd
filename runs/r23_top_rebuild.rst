R23 Top rebuilt from the frozen RTL against the partition's own views
=====================================================================

R21's top was placed, built and routed against an early abstract of the partition's
clock-tree database. R23 is the top rebuilt from synthesis (commit 66d09cc and later)
against the views that ``make bank-views`` wrote from R22's routed partition: its
abstract, its Liberty at SS, TT and FF (each written in a session of its own from the
SDC without the clock port's driving cell) and its GDS. ``make signoff`` now passes
those views to every stage of the top (commit 66d09cc); before, it handed the top's
stages the partition's results folder, from which they cut the early abstract again.

Placement
---------

``make top-place TOP_BANK_RESULTS=build/corwen_bank/views`` reported the source of the
views and the timing at global placement (ideal clocks).

::

    partition views: abstract written by the partition's flow
        (corwen_bank_slow.lib corwen_bank_fast.lib corwen_bank_typical.lib)
    WNS           72.4 ps
    hold WNS     -28.1 ps (fast corner, ideal clocks)

The request fan-out to the partitions' snp_addr pins, which missed by 284 ps in R21's
sign-off with the views, is no longer among the failing paths. A trial top placed and
built through the tree against the early abstract of R22's clock-tree database showed
+239 ps on the worst path into u_bank1's snp_addr pins at SS, where the partition's
setup arc is -108 ps: the abstract of a placed partition carries the time from the pin
to the input register, and R22 places that register within 10 um of its pin.

Clock tree
----------

Each partition's clock gate stands beside its clk pin (commit a89ed63), and the tree
builder balances each pin against the top's registers with the partition's insertion
from its Liberty. ``make clock-tree-top`` on the tree's database gave the following
arrivals (placement parasitics).

==========================  ===============  ===============  ================
Group                       SS min-max ps    SS mean ps       FF min-max ps
==========================  ===============  ===============  ================
Registers on clk (10,519)   662.7 - 828.7    747.0            353.7 - 470.0
Partition clk pins (4)      439.6 - 501.8    472.4            235.6 - 269.2
Registers on ring_clk       177.8 - 182.6    180.4            91.7 - 94.8
==========================  ===============  ===============  ================

With the partition's own insertion (277.6 ps at SS and 160.3 ps at FF, sign-off R22),
each partition register is clocked at 717 to 779 ps at SS and 396 to 430 ps at FF,
within the spread of the top's own registers (747 and 406 ps mean). The top's spread
is 166 ps at SS, against 265 ps in a trial built against the early abstract and 197 ps
in R21's scratch build. Most of it comes from delay buffers that the tree builder puts
into the top's register branch to balance it against the gated branches and the
partitions, and from the one to three buffers on the clock of each clock gate whose
enable comes from an input port (cts.tcl).

The hold buffers that repair then added are given by the path they serve in the
following table (``make clock-tree-top``; a chain's lead is the capture clock's
arrival less the launch clock's, at SS).

==========================  ========  ===================================
Path                        Buffers   Chains timed, lead mean, over 20 ps
==========================  ========  ===================================
Scan link                   3,132     1,638, 5.3 ps, 252
Logic before a register     3,003     not timed
Interface (input port)      841       not timed
Register to register        723       342, 22.2 ps, 198
SRAM input                  555       not timed
All                         8,254     R21's scratch build: 9,553
==========================  ========  ===================================

The scan links, the largest class, have a mean lead of 5 ps: they need buffers because
a link from a flop's QN to the next SI has almost no delay, not because of the tree's
spread. The links between gated branches whose clocks differ by more than 20 ps are
252 of 1,638. The tree is not yet balanced across the gated branches, so part of the
register-to-register and logic classes is the tree's spread; that is still open.

Repair at global route
----------------------

The top now repairs at global route (commit 66d09cc). In the flow's mode scan_en is
free, and the first run spent 50 minutes of repair on scan links timed at 1 ns
(-57 ps at u_l2_path.g_fill[5].slot_q[169]/SI), which shift times at 5 ns. The flow
mode gives the scan ports and every scan link five cycles of clk for setup (commits
66d09cc, ba83e3b). Those multicycle paths were set after the tree but missing from the
SDC that the tree stage writes, because write_sdc leaves them out, so the constraints
are now read again before global route (commit a868737) and the run was restarted
from global route.
