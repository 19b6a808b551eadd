R11 Top floorplan: spine height
===============================

The top synthesized to 35,455 cells, about twice the plan's 17,000 (run R09). In the
plan's 51.84 um spine the two buffer SRAMs, 46.8 um tall, left about 2.5 um above and
below them for every east-west route past the data path. A trial global route of the
placed top then gave 167,866 gcells of overflow on M2 to M4. That placement also had its
ports moved off M7 onto M4 and M5 all round the die by the placement stage's pin placer,
which was found later (run R13), so the overflow had two causes. The count is within the
size check's limit, 1.5 times the locked count of 34,000, so the floorplan was changed and
the logic was not.

The spine is now 77.76 um (288 rows) and the die 272.16 x 254.88 um. The partitions keep
their outline and sides, and the north row moves up by 25.92 um. Placed with scan flops,
the top's standard cells take 6,790 um2, 38% of the 17,715 um2 beside the buffer SRAMs.
The early IR estimate (``make ir-estimate``) was run again on the new die with the
synthesized cell counts in place of the plan's. The results are given in the following
table.

===========================  ==================  ==================
Figure                       Spine 51.84 um      Spine 77.76 um
===========================  ==================  ==================
Die (um)                     272.16 x 228.96     272.16 x 254.88
Top standard-cell area       not placed again    6,790 um2 (38%)
Trial global route overflow  167,866             see R13
IR estimate, VDD (signoff)   1.14% (R06)         1.70%
IR estimate, VSS (signoff)   1.02% (R06)         1.71%
===========================  ==================  ==================

The IR figures are estimates against the top's 2.0% share. They rose with the new power
split, which gives the top's logic 15 mW of the storm's 100 mW by its synthesized count.
