R32 Partition with far leaf buffers moved to their registers
============================================================

R30 left one class open at sign-off: 14 register clock pins at 92.6 ps of clock slew (TT)
on the leaf ``clknet_3_4__leaf_u_snoop.compare_clk``, and one port register 52.2 ps after
the port registers' mean arrival (SS). A survey of R30's routed database found the cause of
both in where the tree builder puts buffers below a clock gate:

- The leaf's buffer stood at (74.8, 62.9) um and 13 of its 14 registers 22 to 31 um west of
  it, within 9 x 2 um of each other. Below the gates of the snoop stages, the probe rows and
  the pending entries, 64 leaves had a register more than 25 um from their buffer.
- The late port register, ``u_pending.g_entry[34].address[8]``, sat alone on a buffer of
  R30's split, at its register 44 um from the branch net's driver. The branch net fed four
  leaf buffers and four split buffers over about 50 x 25 um, and reached the split buffer's
  input at 121 ps of slew (SS).

R32 rebuilt R30 from its placement with two changes to the tree stage (cts.tcl): a leaf
buffer with a register more than 25 um away moves to the centre of its registers'
bounding box, and a split buffer stands up to 10 um (at most half way) from its far group
towards the branch net's driver, as a repeater of the branch net.

::

    Leaf buffers moved to their registers: 162
    Wide leaf nets split: 212
    After repair, slow: setup 20.0 ps, hold 32.9 ps
    ECO before swaps: setup -43.3 ps (slow), hold 30.9 ps (slow), 7.1 ps (fast), 77 slew violations
    ECO slew: 52 pins over 0.19 ns, 28 drivers to SLVT
    ECO after swaps: setup 21.0 ps (slow), hold 24.7 ps (slow), -3.5 ps (fast), 28 slew violations

Sign-off (``signoff run signoff/corwen_bank.toml -j 8 --record``) met the clock class for
the first time, and missed two others:

========================  ==========================  ==========================
Figure (sign-off)         R30                         R32
========================  ==========================  ==========================
clock slew, TT            92.6 ps at 14 pins          31.7 ps, none over 60 ps
port register skew, SS    52.2 ps at 1 of 377         29.1 ps
setup, SS                 +27.4 ps                    +21.0 ps
hold, FF                  +5.5 ps                     -3.5 ps at 1 endpoint
slew over 0.2 ns, SS      none                        28 pins, worst 0.317 ns
IR drop                   0.281%                      0.292%
========================  ==========================  ==========================

The 28 slow pins are of two kinds. Eight are the inputs of the SRAMs' clock buffers and of
two buffers of the ungated tree (0.21 to 0.25 ns): 162 leaves moved, those of the ungated
tree among them, and their branch nets, which also feed the SRAM clock buffers, grew longer.
The others are signal nets that the swap stage cannot mend by a threshold flavour alone: an
SDFHx1 (``u_pending.g_entry[17].address[32]``) driving three loads 25 um away at 0.317 ns,
and a repair buffer driving ten loads over 37 x 18 um. The hold miss is an SRAM data input,
``u_tag_array.g_way[4].u_ram.u_macro/wd_in[24]``, 3.5 ps short at FF.

The next run (R34) moves only leaves below clock gates, and the routed-database stage inserts
buffers where the swaps leave a slow pin or a short hold path, and routes them.
