R33 Top rebuilt with the clock generator's fix against R30's views
==================================================================

R33 rebuilt the top from a new synthesis (35,541 cells): the clock generator now closes
every domain gate from the scan_en port as soon as it falls in shift (commit a7e65d4, reason:
``make capture-netlist`` failed its pulse rule on R29). The partition's views were R30's
(``make bank-views``), whose M6 supply pins differ from R25's that R29 had read.

Placement and tree
------------------

Placement gave +25.9 ps of setup at SS (R29: +49.9 ps). ``make clock-tree-top`` on the
tree's database (placement parasitics) gave the following arrivals.

=========================  =====================  =====================
Group                      SS (ps)                FF (ps)
=========================  =====================  =====================
registers on clk           646.5 to 896.6         347.5 to 502.8
partition clk pins         483.4 to 495.4         259.1 to 264.3
registers on ring_clk      177.9 to 181.8         91.9 to 94.2
=========================  =====================  =====================

With the partition's insertion in R30 (279.1 ps at SS, 161.9 ps at FF) the partitions'
registers arrive at about 770 ps at SS and 425 ps at FF, against the top's means of 778.3 and
418.2 ps. The tree stage's repair inserted 10,377 hold buffers (R29: 6,005): 3,246 on scan
hops, 4,309 in logic before a register, 1,205 at the buffer SRAMs' inputs, 845 at the input
ports and 772 on other register-to-register paths. Against R25's views, R30's ask 8 to 12 ps
more hold at their inputs at FF and 20 to 30 ps more at SS (snp_addr by 31.5 ps on
average at SS), and give 8 ps later outputs at FF; the top pays that in hold buffers.

Global route
------------

With the layer adjustment of global route lowered on M4 (0.20) and M5 to M7 (0.15), global
route still did not converge: 109 grid cells were one track over after the first 5 extra
iterations and 15 after 10, all horizontal, most of them above the west buffer SRAM near
its pin edge (x 100 to 110 um, y 150 to 170 um). Some were in the north partitions' rows,
where the horizontal layers have no capacity for the top (a net from x = 184 to 94 um
routed through y = 168 um). As in R29, the router took the non-default rule off one
forward-buffer clock net per round of 30 extra iterations (GRT-0273). It was stopped in
its third round.

The tree had given its double-spaced rule to 704 nets, 656 of them below the units' clock
gates and 592 in the forward buffer, between the two SRAMs. With the rule taken off those
656 nets before global route (commit 794c0c0), global route converged after 14 extra
iterations with no overflow and 764,373 um of wire.

::

    [INFO GRT-0102] Start extra iteration 14/30
    Total          4506444       1137261           25.24%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 764373 um

Repair at global route took setup from -135.5 ps to +10.0 ps and inserted about 1,700 hold
buffers for 1,602 endpoints (worst -85.3 ps, on a scan hop, which stayed at -16.4 ps), and
its legalization moved cells by 9,460 um in all. The stock stage's incremental global route
of the repaired and moved nets then ran for 97 minutes and stopped with GRT-0232 (routing
congestion too high). R33 has no routed database.

A scratch run from R33's tree database repaired the same way and then routed every net
again from scratch: that route converged (822,930 um, no overflow), but its new detours
undid the repair: setup -293.3 ps at SS (a bank-to-bank path through a 67 fF net), 347
setup and 280 hold endpoints, 934 slew violations.

The flow now repairs at global route in a hook of its own (global_route_post.tcl, with
SKIP_INCREMENTAL_REPAIR): every cell placed before the repair is locked while the new and
resized cells are legalized, so that the incremental global route has only the repaired
nets to route, and the round is repeated up to three times. A scratch run of that hook on
R33's tree database gave, with the second round run in a session of its own on the first
round's database:

::

    Global route before repair, slow: setup -172.5 ps, hold -53.4 ps
    Global route before repair, fast: setup 240.1 ps, hold -85.3 ps
    Repair at global route: 2563 cells added, 134 resized, 53210 locked for legalization
    Global route after repair, slow: setup -208.7 ps, hold 13.0 ps
    Global route after repair, fast: setup 192.5 ps, hold -16.5 ps
    Slew violations after repair: 373
    Repair at global route, round 2: 54 cells added, 20 resized, 55887 locked for legalization
    Global route after repair round 2, slow: setup 10.0 ps, hold 7.9 ps
    Global route after repair round 2, fast: setup 223.4 ps, hold -8.3 ps
    Slew violations after repair round 2: 309

Both incremental routes converged. With the rest locked, legalization took new buffers up
to 16.3 um from where repair had placed them, which the second round repaired. The 309
slow pins are the top's output ports (net_dout, net_req, l2_dout, up to 0.450 ns): their
port buffers stand next to the registers that feed them, deep in the spine (net_dout[68]'s
at (153.4, 102.9) um for a pin at (180.4, 254.7) um), so each drives the whole way across a
partition on M7 to the die edge, and repair cannot place a buffer over the partition. The
port buffers belong at the spine's edge below their pins; that needs placement again.

Detailed route and finishing
----------------------------

That database went on to detailed routing (``make top-route``, twelve threads, 72 minutes)
and finishing (``make top-gds``), to learn the route's figures. The router's count after
each of its 31 passes:

::

    28932 7418 6181 1374 772 637 448 394 321 165 127 110 110 103 96 83 83 93 88 86 86 80 80
    79 78 78 78 77 77 77 53

It ended its bound of 30 passes with 53 violations, so R33's route is a failed run. All 53
lie on M5 along y = 80 to 90 um, the pin edge of the south partitions (y = 88.56 um), from
x = 20 to 235 um: 27 shorts, 15 spacing and 11 end-of-line markers. The shorts join signal
nets (probe_addr[51], csr_rdata[3] and others at the partitions' pins) to VDD on M5 at
y = 88.66 to 88.74 um, just above the partitions' edge, the same place as R21's 83. runs/corwen_ca_routed.png is drawn
from the finished database (``make top-routed-image``).

Sign-off
--------

``signoff run signoff/corwen_ca.toml -j 12 --record`` on the finished database, with the
partition's views and GDS of R34, ended SIGNOFF FAIL with 19 checks passed. The figures
against R21's, the top's last full run before the rebuild, are given in the following table.

=======================  ==========================================  ==========================================
Class                    R21                                         R33
=======================  ==========================================  ==========================================
rtl                      3,265 registers unproved                    passes (7 of 7 items; only its stale
                                                                     pending row failed)
slack, setup             -284 ps at SS (48 endpoints)                -36.1 ps at SS (25 endpoints, u_bank3/out_valid
                                                                     to u_bank1/out_pop); output setup -37.0 ps on
                                                                     3 ports; shift output setup -55.7 ps on 2
                                                                     scan_out ports
slack, hold              -53 ps at FF (343 to 685 endpoints)         -21.8 ps at SS, -13.9 ps at FF (6 to 10
                                                                     endpoints, net_din[40] to in_data_q[40])
clocks                   port skew 80 ps, slew 168 ps                port skew 134.2 ps at SS (465 of 1,421), slew
                                                                     82.0 ps at TT on 8 pins
electrical               786 pins over 0.2 ns at SS                  495 pins at SS (worst net_dout[115] 0.587 ns)
routing                  83 violations                               53 violations
drc                      53 markers                                  47 markers (146 of 728 windows)
lvs                      1,500 wells without tap, 2 shorts           1,556 wells without tap, 1 short
ir                       passed                                      1.899% (limit 2.0%)
cells, both levels       120,980                                     121,038
=======================  ==========================================  ==========================================

Crossings failed on one new crossing: the stitching by location ends a top chain on
``u_ring_node.ring_out`` rather than ``access_wdata``, so the configuration's entry for that
scan path no longer matched. The entry now names ``u_ring_node.ring_out`` (commit after this
run), and ``signoff run --only crossings`` passes with it. Macros reports the partition's LEF
without its M6 obstruction, which the top's flow reads on purpose (signoff/pending).

The setup misses are the bank-to-bank path through the top's issue arbiter and three
net_req ports; the port register skew is the top's own port registers, which the tree
clocks up to 134 ps before their mean; the slow pins are the output ports; the routing, DRC
and LVS shorts lie at the south partitions' pin edge. Each stands in signoff/pending with
its figure.
