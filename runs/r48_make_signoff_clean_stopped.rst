R48 make signoff from a clean checkout of f685ddc (stopped at the top's global route)
=====================================================================================

``make signoff`` from a fresh clone of commit f685ddc, with an empty build folder, started
while R47 was in detailed routing. It was stopped after 1 h 36 min, in the top's first
global-route repair round, to give the machine to R47's detailed route, which had slowed to
about ten minutes an iteration beside it; with the two runs serialized for memory, R48 could
not have ended within the session.

**Partition.** Rebuilt from the RTL to GDS and signed off: SIGNOFF PASS, 28 checks passed,
setup +21.6 ps at SS and hold +5.8 ps at FF, the figures of R36, R39 and R41. Its own views
were written.

**Top.** Synthesis and placement gave R41's placement: the tree's balance read the same
figures as R47 (110 tree buffers moved to their loads, ten gate moves, 178 port delay
buffers, and setup -193.4 ps, hold -137.1 ps before repair at the slow corner). The tree's
repair then differed from R47's, because this commit's constraints.tcl already held the
scan ports to sign-off's shift and capture windows at the tree: repair worked on bank 0's
scan inputs (from -41.3 to -23.2 ps on u_bank0/scan_in[1]), ended at setup -27.1 ps and
hold +15.3 ps, and inserted 7,280 hold buffers where R47 inserted 2,440. Global route then
read setup -890.7 ps, hold -236.3 ps and 1,011 slew violations before repair, like R47's.

What it decided: the windows are left to global route's repair (commit cf20fb7), so that
the committed flow builds R47's tree; and a clean checkout still reproduces R41's placement
and partition.
