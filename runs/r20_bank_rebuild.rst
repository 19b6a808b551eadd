R20 Partition rebuilt from synthesis with the step stages kept
===============================================================

R18's rtl miss came from synthesis. The pending table and the snoop pipeline each keep
the same step stages (``stage_valid <= {stage_valid[0], step_valid}``, stage_land and
stage1_entry), and opt_merge left one copy across the two modules, which the check could
not pair. ``(* keep *)`` on those always_ff blocks leaves both copies (commit 8f2df37).
Scratch syntheses, each checked by ``signoff run ... --only rtl`` on the synthesized
netlist, are compared in the following table.

===========================================  ==========  =================================
Synthesis                                    rtl         Global route (built through it)
===========================================  ==========  =================================
R18's RTL                                    fails       no overflow (R18, R19)
step stages and match address copies kept    7 of 7      97 units of overflow, see below
step stages kept, match copies merged        7 of 7      no overflow (this run)
===========================================  ==========  =================================

The first rebuild kept the match address copies too (one per group of eight entries,
304 flops in all). Global route then held at 97 to 180 units of horizontal overflow, at
most three tracks in a gcell, in a strip at x = 55 to 60 um across the pending table. It
took the double-spacing rule off one gated clock root after each round of 30 iterations
(GRT-0273, eight minutes a round), lower layer adjustments did not clear it in scratch
runs (169 and 203 units), and ORFS's later incremental calls stop on any overflow. The
check pairs copies that synthesis merges within one module, so the copies are merged
again (commit 1ea161b) and the routing settings tried meanwhile were withdrawn.

The partition's flow also changed after R18's misses (commit 8f2df37): slew repaired to
75% of the SDC's 0.2 ns (SLEW_MARGIN 25), setup margin 20 ps, 40 ps more hold margin at
the chain inputs in the flow's copy of the constraints, and the detailed route bounded
at pass 10 on ten threads (commit 7ac5bb8). The scan stitcher took every name holding
stage1 for a synchronizer's first stage and stopped on u_pending.stage1_entry; it now
takes only a register named stage1 (commit d084b5a).

The rebuild's stages before detailed routing are given in the following table. Timing is
the flow's own, with placement parasitics after the tree and global-route parasitics
after global route.

=====================================  ==============================================
Stage                                  Result
=====================================  ==============================================
Synthesis                              24,089 cells, 6,676 um2
Placement                              16 chains of 333 to 334 flops; 43.4% cell area
                                       over the pending table
Clock tree and repair                  2,885 hold buffers; setup +24.0 ps, hold +31.3
                                       ps at SS and +14.7 ps at FF
Global route                           no overflow, 10 extra iterations (80 s)
Repair at global route                 342 buffers on 163 nets (197 nets over 150 ps);
                                       setup +22.3 ps, hold +15.0 ps
=====================================  ==============================================

Detailed routing ran on ten threads and ended with no violation after pass 7, in 2 h 24
min (peak 15.8 GB), against R18's 2 after pass 16 in 4 h 48 min on eight. The router's
counts and times are given in the following table.

====  ==============  ===========  ===========  ==================
Pass  Kind            Violations   Minutes      R18 violations
====  ==============  ===========  ===========  ==================
0     optimization    16,569       17.6         19,056
1     optimization    4,056        27.9         5,256
2     optimization    3,191        23.1         5,152
3     optimization    337          16.2         987
4     optimization    25           5.7          358
5     guides tiles    12           22.5         177
6     guides tiles    12           9.5          120
7     stubborn tiles  0            21.7         57
====  ==============  ===========  ===========  ==================

Finishing took two minutes. ``signoff run signoff/corwen_bank.toml -j 8 --record`` on it
took 11 minutes and wrote R20's figures into runs/signoff.csv. Every check passed or had
nothing to judge, except ir and the pending rows of R18, under which nothing failed any
more. Those rows were removed, and a second full run on the same database (``--out
build/signoff/full_bank_confirm``, 11 minutes) ended SIGNOFF OPEN: 27 checks passed,
record among them, and ir is open. The figures are compared with R18's in the following
table.

===================================  =======================  =======================
Figure (sign-off)                    R18 (commit b6edc2f)     R20 (commit 1ea161b)
===================================  =======================  =======================
Checks passed                        17                       all but ir
rtl                                  593 registers differ     all items proved but 9
                                                              of 17,626 points, which
                                                              rest on random cycles
Setup at SS                          -2.3 ps                  +6.9 ps
Hold (worst corner)                  -13.7 ps at TT           +11.8 ps at FF
Slew over 0.2 ns at SS               267 pins                 none
Router violations, DRC, LVS          2, 2 markers, 1 short    0, 0, clean
Power (storm, TT)                    error                    32.25 mW (28.12 mW in
                                                              the nine SRAMs)
Static drop, VDD / VSS               error                    0.822% / 1.208%
Cells placed, cell area              n/a, 4,462 um2           29,522, 4,503 um2
Wire                                 285,521 um               293,907 um
Register clock mean, own report, SS  275.5 ps                 286.5 ps
===================================  =======================  =======================

The drop is largest at the payload SRAM on the east edge (u_payload.u_macro), which the
M5 straps cross more sparsely than the tag SRAMs (see runs/corwen_bank_routed.png). The
sign-off power takes each SRAM's power from its Liberty view: 5.5 mW for the payload SRAM
and 2.8 mW for each tag SRAM on the storm run, where the specification gives 1.2 and 1.5
mW for IR. It stands open in signoff/pending.

The project's own checks on the routed database passed: ``make stats-bank`` (SLVT 0%,
utilization 64.1% of the core less macros and halos, 16 chains of 333 to 334 flops, all
5,332 registers in chains), ``make scan-flush-bank`` (all 16 chains flushed in gate-level
simulation of the final netlist), ``make clock-tree-bank`` (registers at 286.5 ps mean,
236.8 to 336.9 ps, at SS and 165.3 ps mean at FF, with the sign-off parasitics) and
``make ir-bank-storm ir-bank-shift``, with the specification's SRAM power and gate-level
activity of the final netlist, gave 0.300% on VDD and 0.297% on VSS in the storm and
0.236% and 0.240% in shift, against 0.4%. ``make bank-views`` wrote the hand-off views from this run, and the routed picture
runs/corwen_bank_routed.png is drawn from its 6_final.def. runs/r20_bank_backend_excerpt.txt
holds the flow's and the second sign-off run's figures, written by
flow/corwen_bank/backend_report.py from that run.
