R54 RTL repairs, their tests, and the partition's route (stopped in its ECO)
============================================================================

Four RTL defects found at the agent's ports were repaired (commit 9c8786f), and the
partition's SRAM setup checks took the 10% derate that the top's already had. Each
defect got a bench run that fails on commit 53962c4 and passes on the repair (commit
b82b33f). The partition was then laid out again by ``make -j5 signoff`` on an empty
cache. Its first layout stopped in the ECO of its fill step, whose route did not
converge; the second, with less of M2 and M3 for the global router along the south pin
edge, routed clean and was signed off with one miss, slew on one net. The top was taken
through global route only.

**Repairs.** The table gives each defect with its cause and the change.

+---------------------------------+--------------------------------------+----------------------------------------------+
| Defect                          | Cause                                | Change                                       |
+=================================+======================================+==============================================+
| CONTROL.mbist_start written     | the bank's BIST engine started only  | a start that meets the sweep is held,        |
| during the init sweep: BIST     | outside the sweep and dropped the    | bist_busy rises at once and the March        |
| never ended, STATUS 0010 for    | pulse; the top's controller waited   | begins when the sweep ends; alloc_ready      |
| ever                            | for a bist_done that never came      | stays low while the start is held            |
+---------------------------------+--------------------------------------+----------------------------------------------+
| ring reset of 20 to 27 ns: the  | the crossing's core half left reset  | the core half is held in reset until the     |
| last register write performed   | about 2 ns after ring_rst_n rose,    | ring domain's synchronized reset, brought    |
| twice more                      | before the ring half was reset, and  | into clk through u_ring_rst_in_sync, has     |
|                                 | saw the stale request toggle         | reset the ring half                          |
+---------------------------------+--------------------------------------+----------------------------------------------+
| core reset of 2 to 3 periods:   | the outputs were their flops ANDed   | the outputs are also gated by the            |
| l2_req_ready and l2_din_ready   | with rst_n, and the flops clear only | synchronized reset and the unit's            |
| high after the release          | on the fourth edge after the fall    | registered copy                              |
+---------------------------------+--------------------------------------+----------------------------------------------+
| STATUS 0100 for about 8 cycles  | mbist_done was set before the banks' | BIST ends only once every bank takes         |
| at the end of BIST              | alloc_ready, and so init_done, were  | allocations again; the flag that clears      |
|                                 | high again                           | init_done falls one cycle before busy        |
+---------------------------------+--------------------------------------+----------------------------------------------+

The new crossing from the ring domain's reset synchronizer into clk has its own entry
under the sign-off configuration's crossings. The bench runs of both levels pass (15 and
16 entries), the four-state reset check passes on the RTL, and ``make ci-function``
passes at both levels: lines and branches 100% / 100% at the partition, 99.87% / 99.84%
at the top; mutants 96.7% and 100% at the partition, 93.3% (28 of 30) and 100% at the
top. One of the top's two surviving mutants is new: bank 1's alloc_ready stuck at 1 in
the controller's banks_ready, which no legal input tells apart, since an idle agent's
four banks end BIST in the same cycle.

**Tests.** Each new run fails on commit 53962c4 with the line quoted and passes on the
repair:

- ``bist_in_sweep``: ``cycle 24862: MBIST started by a write answered 144 cycles into
  the init sweep never ended: STATUS reads 0010 4644 cycles after the write``.
- the partition-pin bench (bist_start 1 to 511 cycles into the sweep): ``cycle 2018:
  bist_busy still low 4 cycles after a bist_start pulse 1 cycles after rst fell``.
- ``ring_pulse``: ``cycle 2032: FILL_COUNT reads 14 after a ring reset of 20.0 ns,
  though 93 to 143 fills were delivered since it was written``.
- ``core_pulse`` and a check that every run now makes: ``cycle 8043: before the init
  sweep after a core reset has ended: l2_req_ready 1, l2_din_ready 1, net_din_credit 0,
  0.001 ns after rst_n rose``.
- ``bist_end``: ``cycle 16792: STATUS reads 0100 3117 cycles after MBIST was
  started``. This run reads STATUS with ring_clk at 400 MHz, as the register-map run
  does, so that eight rounds of back-to-back reads can fall across the 8-cycle window.
  That ring clock is outside the specification's 100 MHz.

**Partition, first layout.** The route ended its 20 passes with 23 violations, metal
spacing to the power vias' M3 pads beside the south pin edge (x = 41 to 56 um, y = 4 to
9 um), and the ECO's incremental route stopped at once with DRT-1231 on
u_pending.g_entry[38].address[29]/SE. An incremental route of the same database with no
ECO change stops on the same pin, and one that first takes out that pin's net (net7127,
29 pins) routes it and falls to the same 23 violations. Commit 3b8d80b raised the passes
to 40 and gave the partition's ECO the top's retry (the named pins' nets routed again).
With 40 passes the route ended at 4 violations, all on M3 in the same corner.

The ECO analysis then read setup -122.6 ps before swaps and +21.3 ps after 319 of them,
hold +3.8 ps at the fast corner, and 34 pins over the slew limit (up to 405.6 ps), for which it placed 19 buffers, 14 of
them within 8 um of the pin edge. Its route met DRT-1231 on the same pin, and on
the retry started from 2,628 violations and stalled near 960 after eight passes; the run
was stopped there. A route with the swaps alone and that net taken out read 16
violations at 40% of its first pass, which points to the buffers' nets in the crowded
corner as the cause of the stall. Earlier partitions (R25 to R30) read -36 to -69 ps before swaps with up
to 45 slew pins, and R34 placed 7 buffers.

**Partition, second layout.** Commit 2591e9f takes less of M2 and M3 from the global
router in a band along the south pin edge (x = 36 to 68 um, y up to 12 um). Global route
then had no overflow, as before, and the detailed route ended with no violation after 10
passes (16,202, 6,848, 5,882, 733, 206, 112, 24, 8, 8, 0). The ECO read setup -65.8 ps
before swaps and +23.5 ps after 284 of them, and placed 17 buffers; its route reached no
violation in 8 passes. Sign-off on that database gave 28 checks passed and electrical
failed: 8 address inputs of the pending table (u_pending.g_entry[*].address[25]/D) at up
to 0.3136 ns of slew at SS, behind the one BUFx4 that the ECO put on net6014 for them.

Two further ECOs on the same route, each signed off (the route and GDS redone in a copy of
the build folder):

======================================  =========================================  ==========================
ECO for net6014's eight slow loads      Sign-off, electrical                        Commit
======================================  =========================================  ==========================
one BUFx4 half way to the loads         8 pins over, worst 0.3136 ns at SS          2591e9f
one BUFx12f half way to the loads       8 pins over, worst 0.2271 ns at SS          c47f3fe
a BUFx4 at the centre of each four      5 pins over, the buffers' own inputs,       b673389
                                        worst 0.3837 ns at SS
one BUFx12f (committed)                 8 pins over, worst 0.2271 ns at SS          b33c8e2
======================================  =========================================  ==========================

The slew behind the BUFx12f is nearly the same at every corner (0.2271, 0.2226 and
0.2232 ns at SS, TT and FF), so the wire beyond the buffer sets it, and the groups moved
the slow edge to the buffers' inputs, as the analysis' comment foresaw. The second ECO's
sign-off also failed DRC and LVS because the copied build folder's KLayout technology
file pointed at the cell LEFs by relative paths from the old folder, so its GDS was
merged without them; the file was made again for the last two.

**Top.** The top was synthesized (35,493 cells) and built against the first partition
views through global route with the partition clock gates at ICGx4 (commit 85ec543). The
repair's second round ended at setup -129.7 ps on u_bank0/scan_in[2], worse than R53's
-76.0 ps on the same window, hold met. The gates went back to ICGx1 (commit eb75da1),
and the run was stopped before its detailed route.

What it decided: the repairs and their tests stand. The pin edge's band on M2 and M3 lets
the partition route and its ECO converge, and the partition with the repaired RTL now
misses only slew on one broadcast net of the pending table, which one buffer cannot
mend. The committed flow's sign-off (commit b33c8e2) read setup +22.9 ps at SS, hold
+7.2 ps at FF, IR 0.272%, 30,101 placed cells, port registers within 36.3 ps and clock
slew 47.1 ps, and passed 28 checks. The ICGx4 gate does not help u_bank0's scan window. Excerpts of the first layout
are in r54_bank_route_excerpt.txt, and the last sign-off's verdict lines in
r54_bank_signoff_excerpt.txt.
