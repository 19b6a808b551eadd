R14 Partition detailed route
============================

The partition was routed from R12's global route (tile and clock-net scan order, no
overflow) on eight threads. The router's own count of violations after each pass is given
in the following table, with the pass's time.

========  ================  ==============
Pass      Violations        Time (minutes)
========  ================  ==============
0         26,418            22.9
1         10,164            38.9
2         9,425             33.7
3         3,892             34.9
4         2,530             25.1
5         1,739             about 20
6         1,444 at 70%      not finished
========  ================  ==============

The route was stopped in pass 6, so no routed database, GDS or sign-off run of the
partition exists yet. At about 25 to 35 minutes a pass and a third fewer violations a
pass, it needs several more passes.

The first passes' violations were spread over M2 to M5, mostly end-of-line keep-out,
spacing and shorts. Their places were not read, since the router writes its report only
at the end. With
the place-ordered chains (5,336 hold buffers) the first pass had ended with 24,080, so the
2,457 fewer hold buffers did not make the first pass easier.
