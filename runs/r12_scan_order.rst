R12 Scan chain order and hold buffers
=====================================

The chains were first stitched by place alone, along a serpentine of 2.16 um bands. After
the clock tree, most links joined flops of different gated branches, whose arrivals differ
by up to 170 ps, and each such link needed hold buffers. The partition's repair inserted
5,336 of them (17% of its 31,264 cells, utilization 62.4% at global route), and the
first pass of its detailed route ended with 24,080 violations. The second pass had
16,712 left at 60% after 50 minutes, and the run was stopped. At the top the hold repair
stopped at its buffer limit::

    [INFO RSZ-0032] Inserted 8985 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the limit raised to 40% of the instances it inserted 14,258 and left hold at -65 ps.

Taking the flops one clock net at a time over the whole core cut the hold buffers to
1,399 in the partition and 6,210 at the top. The links then ran back and forth across the
pending table, one sweep for each entry's gate: they came to 46.3 mm in the partition,
with 1,278 links over 10 um, and its global route kept 70 to 87 gcells of horizontal
overflow over the table for 18 extra iterations, so it was stopped. The chains now take the
core in tiles of four bands square and each tile one clock net at a time
(flow/common/scan.tcl, and the top's copy in flow/corwen_ca/scan_chains.tcl). The
results are given in the following table.

=========================  ===========  ==========  ===========  ===============
Chain order                Hold bufs    Links (mm)  Links >10um  Global route
=========================  ===========  ==========  ===========  ===============
Place, partition           5,336        not read    not read     0 overflow
Clock net, partition       1,399        46.3        1,278        70-87, stopped
Tile and net, partition    2,879        17.9        127          0 overflow
Place, top                 14,258 (1)   not read    not read     not run
Clock net, top             6,210        52.3        779          not run
Tile and net, top          see R13      see R13     see R13      see R13
=========================  ===========  ==========  ===========  ===============

(1) Hold -65 ps left at the fast corner.

The partition's timing after its tree with the tile order: setup +14.7 ps slow, hold
+25.0 ps slow and +14.9 ps fast, from placement parasitics.
