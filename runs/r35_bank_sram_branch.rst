R35 Partition with a branch buffer for SRAM groups (withdrawn)
==============================================================

R34 left 8 pins over 0.2 ns of slew, all inputs of buffers on one branch net of the
ungated tree, ``clknet_2_1_0_clk_regs``: a BUFx12 at (38.1, 25.5) um drives the clock
buffers of six tag SRAMs along the north edge (y = 84.6 um, x = 11.5 to 84.8 um) and eleven
other buffers, over 73 x 80 um. R35 (commit f8fa60a, run in a scratch copy of the build)
gave three or more SRAMs on one feed net a branch buffer of their own, of the feed driver's
kind, fed from that driver's input net and placed at their clock pins' centre, so that their
clocks keep the same number of buffers:

::

    SRAM clock branch clkbuf_sram_branch_0: 3 SRAMs taken off clknet_2_2_0_clk_regs
    SRAM clock branch clkbuf_sram_branch_1: 6 SRAMs taken off clknet_2_1_0_clk_regs
    After repair, slow: setup 21.7 ps, hold 31.8 ps

The rest of the run went worse than R34's, from the same placement:

- Detailed routing ended its 20 passes with one violation (M3 spacing between a signal and
  VDD at (44.8, 6.2) um), where R32 and R34 had ended with none.
- The routed-database stage's own extraction found 101 slow pins before the swaps (R34: 77)
  and 45 after them (R34: 28), with hold -7.8 ps at the fast corner.
- Its analysis session crashed when the setup query for a hold endpoint freed the list of
  hold paths (fixed in commit a901535).
- With 16 buffers inserted, the stage's detailed route stopped on a flop that no buffer
  stands near (``u_out_queue.g_row[7].row_data[41]``, SE pin, DRT-1231: no access point).
  Taking up the wires of the nets around the new buffers, and padding them by two sites,
  did not change that; ``-no_pin_access`` stopped on unconnected guides instead (DRT-0218).

R35 was withdrawn, and the tree stage is R34's again (commit a901535). The eight slow pins
stand in signoff/pending as ``corwen_bank:electrical``. A branch of their own for the SRAM
clock buffers stays the fix to try, with the routed-database stage made to survive a pin
whose access point the incremental router cannot find.
