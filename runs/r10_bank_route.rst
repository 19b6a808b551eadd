R10 Partition global route: the payload SRAM wall
=================================================

The first global route of the partition after its clock tree overflowed by about 14,300
gcells, in the band between tag ways 3 and 4 where the payload SRAM stood beside the
pending table. With the two tag SRAMs it formed a wall that the table's fan-out to both
halves of the partition had to cross on M2 to M4. The payload SRAM was moved to the east
edge under way 7 (orientation R0, pins facing the table). About 70 gcells of overflow then
stayed over the pending table through three rounds of 30 iterations, a few tracks each, at
the platform's capacity derate of 0.25. With the derate at 0.15 the global router ended
with no overflow. The global route of each step is given in the following table.

=====================================  ==============  ============
Global route                           Overflow        Setup (ps)
=====================================  ==============  ============
Payload SRAM under way 3, derate 0.25  about 14,300    not read
Payload SRAM at east edge, 0.25        73              not read
Payload SRAM at east edge, 0.15        0               +15.0
=====================================  ==============  ============

At global route (commit 0cc64c9, global-route parasitics, estimates): setup +15.0 ps at
the slow corner and +336.6 ps at the fast one in ``func`` and ``capture``; hold +29.7 ps
slow and +15.0 ps fast; utilisation 62.4% (54.1% at placement); insertion delay 224 to
327 ps at the slow corner (mean 267 ps); register clock arrivals spread over 103 ps; the
SRAM clocks arrive 70 to 95 ps after the register mean. Detailed routing was started and
stopped at 30% of its first pass; the GDS, the timing views and the partition's sign-off
run have not run. Excerpt: r10_bank_backend_excerpt.txt.
