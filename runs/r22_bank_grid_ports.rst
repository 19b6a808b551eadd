R22 Partition with SRAM straps and port registers at the pin edge
=================================================================

R20 was open on ir alone. Sign-off computes each SRAM's power from its Liberty (5.5 mW
for the payload SRAM, 2.8 mW for a tag SRAM), and at that power the drop from the M6
pins to the payload SRAM was 0.822% on VDD and 1.208% on VSS against the partition's
0.4%. R20 also left most ``probe_``, ``alloc_`` and ``bist_`` registers 15 to 60 um from their pins,
against the 10 um of the floorplan.

Power grid over the SRAMs
-------------------------

A scratch analysis of the floorplan database with the SRAMs' Liberty power alone
(``analyze_power_grid``, sources on the M6 pins, as sign-off feeds a partition) gave
the same figures as sign-off, 0.82% and 1.21%, so the drop is the SRAMs' own path and
not the cells'. The SRAM's supply pins are M4 bars, 0.096 um tall on a 1.536 um pitch
across its 8.36 um width, and the current reaches them only where an M5 strap crosses
a bar. The bank's M5 pitch of 5.4 um put two pairs over the payload SRAM. The grid's
shapes over it were counted as follows.

====  ======================  ==========  ===============  =====
Rail  M5 straps over bars     M4-M5 vias  M5-M6 vias       Drop
====  ======================  ==========  ===============  =====
VDD   2 (x = 120.31, 125.71)  36          10               0.82%
VSS   1 (x = 125.52)          19          10 (5 carry it)  1.21%
====  ======================  ==========  ===============  =====

The VSS strap at x = 120.12 to 120.24 um ends 0.02 um west of the bars, which start at
120.256 um, so VSS reached the SRAM through half the vias of VDD. That is why VSS was
half again worse. Each SRAM now carries M5 pairs of its own inside its bars, joined to
every bar and to every M6 strap (flow/corwen_bank/pdn.tcl). The pitch over the payload
SRAM was set from scratch analyses of the same database, given in the following table
(SRAM current only, worst of both rails).

=================================  =====  =====
M5 over the payload SRAM           VDD    VSS
=================================  =====  =====
5.4 um bank pitch (R20)            0.82%  1.21%
own pairs, 1.08 um pitch           0.30%  0.29%
own pairs, 0.72 um pitch (chosen)  0.22%  0.23%
own pairs, 0.54 um pitch           0.19%  0.19%
M6 at 2.7 um instead               0.24%  0.23%
=================================  =====  =====

The 0.72 um pitch leaves about 0.17% for the cells around the SRAM. The tag SRAMs,
42 um tall with 56 bars a rail, dropped 0.19% to 0.22% on the bank pitch and drop
0.06% with pairs of their own on a 1.08 um pitch.

Port registers
--------------

The registers are found from the netlist by flow/common/port_registers.tcl: for an
input, the first flop that its net reaches at a data pin through buffers and at most
three other gates; for an output, the flop that drives it the same way. Before global
placement, flow/corwen_bank/global_place_pre.tcl packs the 345 registers into the rows
within 4 um of the pin edge, in pin order, each as close to its pin's x as the row
allows, and fixes them for the global placer only. Detailed placement then legalizes
them. The floorplan check measures each register's centre from its pin's (x plus y) and
fails beyond 10 um. On the placed database: 345 ports, worst 5.6 um (``make ci``, commit d32cb0d). On a copy with the
register of alloc_addr[0] moved 30 um north it failed (``FAIL port-registers ... 1
beyond {alloc_addr[0] ... 32.4 um}``).

Global routing
--------------

With the registers at the pin edge, global routing no longer converged. Every trial
overflowed in the same place, below the south-west corner of way 3 (x = 55 to 58 um,
y = 35 to 46 um), where the pending table's fan-out crosses east and west under the tag
row and M6 is the only horizontal layer over the SRAMs. The gcells there held 20 to 30
tracks of demand for 19 to 27 of capacity. R20's copies of the match address overflowed
in the same strip. The trials, each from the same synthesis through global route, are
compared in the following table (overflow after 5 and 10 of the router's congestion
iterations).

==============================================================  =================  =========
Trial                                                           Overflow (gcells)  Result
==============================================================  =================  =========
registers placed freely, SRAM straps (as R20 but the grid)      n/a                converged
                                                                                   after 33
registers at the pins, tag SRAMs on the bank grid               168, 130           stalled
registers at the pins, pending blockage 60% over a larger area  875, 617           stalled
registers at the pins, M2 to M4 adjustment 0.35/0.25/0.15       89, 52             stalled
registers at the pins, 50% blockage at x = 44 to 66 um          1,344              stalled
registers in rows up to 6 um, 60% filled                        346, 201           stalled
registers at the pins, no clock non-default rule                137, 62            stalled
no clock non-default rule, M2 to M4 at 0.35/0.25/0.15           67, 21             stalled
the same, and M5 and M6 adjustment 0 (chosen)                   10, 7              converged
                                                                                   after 23
==============================================================  =================  =========

The chosen settings give the router back capacity on every layer and take the double
spacing off the 64 pending entries' gated clock roots. Detailed routing then cleared
every violation in ten passes (15,814 after the first, 7 after the sixth, 0 at the end).

Sign-off
--------

``signoff run signoff/corwen_bank.toml -j 12 --record --out build/signoff/full_bank``
took 8 minutes and ended SIGNOFF FAIL with 25 checks passed. ir now passes, and slack,
clocks and electrical miss, as in the following lines of the run.

::

    PASS  ir           2 of 2 items passed
    FAIL  slack        setup/func/SS: -0.054179 ns, u_pending.decide_onehot[5]$_DFF_P_/QN
                       to u_pending.u_deferred_gate.u_icg/ENA; 1 of 11253 endpoints miss
    FAIL  clocks       slew/func/TT: 74.459 ps (at most 60),
                       u_pending.g_entry[39].address[24]$_DFF_P_/CLK; 11 of 5332 pins over
    FAIL  electrical   slew/func/SS: 49 pins over; worst _22999_/A 0.2666 ns (at most 0.2)

The figures that changed are compared with R20's in the following table.

=====================  =======================  ============================
Figure (sign-off)      R20                      R22
=====================  =======================  ============================
IR drop VDD / VSS      0.822% / 1.208%          0.368% / 0.393%
Worst drop at          u_payload (124.3, 22.6)  clkbuf_sram_6 (21.2, 84.5)
Setup, worst           +6.9 ps                  -54.2 ps (1 endpoint)
Hold, worst (FF)       +11.8 ps                 +3.1 ps
Clock slew (TT)        within 60 ps             74.5 ps at 11 pins
Slew over 0.2 ns (SS)  none                     49 pins, worst 0.267 ns
Port register skew     n/a                      43 ps (limit 50)
Power (storm, TT)      n/a                      32.3 mW, 28.1 mW of it SRAMs
=====================  =======================  ============================

The worst drop has moved from the payload SRAM to a clock buffer beside way 1 at the
north edge, above the last M6 strap pair, and is within 2% of the limit.

The three misses lie where detailed routing detoured through the pending table. The
flow had met the clock gate's enable by 13 ps at global route; the 49 pins had been
repaired to 75% of the limit; the leaf clock net of pending entry 39 spreads its
eleven registers over 38 um, from channel 0 to channel 1 of the tag row.

Repair of the routed database
-----------------------------

A repair stage on the routed database (commit c3b9595, in the fill stage) extracted it
with the platform's rules, split the six leaf clock nets whose register pins were over
55 ps at SS, and repaired slew, setup and hold on that extraction: 43 buffers on 49
nets, 14 resized cells and 14 hold buffers. Routing the changes failed, as in the
following table, so the stage was withdrawn (commit f570bb0).

============================================================  =================================
Attempt (scratch runs on R22's routed database)               Result
============================================================  =================================
route the 191 changed nets, rows refilled with decaps         DRT-1231: no access point on
                                                              u_pending.g_entry[10].address[36]
                                                              /SE, an untouched pin
same, that net unrouted and the router run again              1,919 nets broken
                                                              (checkConnectivity)
route the changed nets and those of every cell within 1.5 um  7,135 nets; stopped after 20 min
                                                              in incremental global route
route the changed nets, rows refilled with fillers only       DRT-1231 on the same pin
same, with the flow's don't-use list (no Vt swap of flops)    DRT-1231 on the same pin
route every net again from its guides                         0 violations, but setup -149 ps
                                                              and 109 slew violations on the
                                                              new extraction
============================================================  =================================

The misses are met at their causes instead, in run R24: slew repaired to 60% of the
limit (SLEW_MARGIN 40), setup margin 40 ps, and leaf clusters within 20 um.
