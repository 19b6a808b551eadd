R17 Bench on the partition's netlist from random starts
=======================================================

Sign-off's gate-level check runs every bench run on the partition's synthesized netlist
(inside the top's RTL) from three random flop and memory states and from all ones.
Its first run (``signoff run signoff/corwen_bank.toml --only gatesim``, commit a13584d's
sources) passed none of the twelve runs::

    fail synth/test=storm: fails from seed3: BENCH FAIL: cycle 4: snoop_rsp 15 in a cycle
    without a response slot
    fail synth/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 10402:
    STATUS after MBIST (0c) reads 00000005, expected 0000000d under mask 0000000f

Both were faults of the bench, not of the design. ``rst_n`` reaches an output register
through the two synchronizer stages and the reset distribution register, so the outputs
are idle from the fifth cycle after it falls. The bench judged them from the fourth,
which a start of zeros hides. It now waits five cycles, and the interface states the
figure. The MBIST run injects a stuck bit into tag way 5 of partition 2 by naming the
model's instance path. The flattened netlist names that instance
``u_u_tag_array.g_way[5].u_ram.u_macro``, so the fault was never applied and BIST rightly
reported no failure. The fault package now finds the path's first scope
(``u_bank2.``) on its own and matches the rest at the end of the model's path.

======================================  ==========  ==========
Gate-level check, synthesized netlist   Before      After
======================================  ==========  ==========
Runs passed from every start            0 of 12     12 of 12
RTL bench                               16 of 16    16 of 16
======================================  ==========  ==========

The final netlists were not in this run, since neither level had been routed.
