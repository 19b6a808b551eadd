R50 Trials of a second ECO round on R49's routed database
=========================================================

Seven trials of a second round of the top's ECO, each run in a session of its own
(``eco_round.tcl`` with ``ECO_ROUND=2``) on R49's routed and filled database, copied to
``5_route_eco1.odb``. The sources were those of commit 4bd7449 as they were built up; each
trial's change is the next one's fix. None reached sign-off. What they decided:

- **The analysis reads sign-off's slack.** A session on R49's final database with the
  flow's own extraction (``extract_parasitics``, the platform's rules) gave setup -158.4 ps
  at SS and hold -9.1 ps at FF on the same endpoints as sign-off, equal in every digit that
  the timer prints, and the same with sign-off's SPEF read instead. Round 1's misses at sign-off came from what
  its analysis could not see, the wires of its own new cells, not from the extraction.
- **Hold buffers on late paths.** On R49 the 7 setup misses into
  u_fwd_buffer.land_entry_q and u_l2_path.skid_q ran through nine hold buffers each
  (HB4xp67, 105 to 171 ps at SS), which global route's repair had put there while the
  detoured leaf net held the capture clock late. Taking them out (trials 1, 3 and 4) read
  setup -158.4 to -28.4 ps in the analysis, but the ECO's incremental global route
  stopped with GRT-0703 at the fourth removal in trials 3 and 4, the second time with
  the placement's parasitics set (trial 1 was stopped after its analysis).
  Making them the plain buffer of the same width (HB4xp67 to BUFx4) is exact in the
  analysis and a resize on the routed database: 14 of them read the worst of those
  endpoints at +1.5 ps (trial 7), with hold at 42 ps or more on each.
- **Early port registers.** u_l2_path.g_probe_bank[3].g_slot[0].slot_q[14], which drives
  scan_out[7] through eleven repeaters and the port's buffer, was missing from the
  analysis' list of port registers (its search stopped after ten cells); sign-off counts it, 108 ps early.
  Four buffers at its gate's clock pin (trial 3) brought it to +5 ps but moved the gate's
  whole branch, and its inputs from u_bank3 then missed hold by 67 ps. Three delay
  buffers at its own clock pin bring it to -12.7 ps (trial 7).
- **Late port registers.** Moving a late port register's clock pin to a leaf of the same
  gate nearer the mean (trial 7: 64 of them, within 50 um) reads 7 port registers over
  50 ps, against 22 before; the din_data_q registers at +59 to +62 ps read -8 to +11 ps.
  A register that the round's own clock repeater takes must stay on the repeater's net
  (trial 6 stopped on u_l2_path.din_data_q[270]).
- **u_bank1 to u_bank3.** The one setup miss left after the hold buffers, -28.4 ps from
  u_bank1/out_valid to u_bank3/out_pop: u_bank1's clock pin arrives 105 ps after
  u_bank3's. Taking out the tree's delaybuf_0_clk ahead of u_cg_bank1 gave -46.4 ps on a
  path into u_bank1 (trial 4). Trial insertions at a gate that were taken back left their
  nets without extracted wire, and the analysis then read setup 13 ps worse than before
  them; the analysis now changes the partitions' clocks only by swaps, which it can undo
  exactly, and by delays reckoned from slack. u_cg_bank1's ICGx1 to SLVT read -28.4 to
  -11.1 ps (trial 7). Trial 2 stopped on the analysis' own guard before any buffer was taken
  back: insert_buffer appends a number to the name it is given, and the trial buffer was
  looked up by name.
- **The ECO's detailed route** stopped in trial 7 after 25 minutes with DRT-1231 (no access
  point) on u_fwd_buffer.in_valid_q/D and u_l2_path.skid_q[264]/SI, pins on nets that the
  round had not touched. The ECO now destroys those nets' wires and routes again.

Peak memory of a round's session was 27 GB in trial 7's detailed route on twelve threads.
