R42 Top: clock gates moved up the tree before the balance (stopped at global route)
===================================================================================

Trial of a fix at the tree for the port register skew of R39 to R41, on R41's placement
(the clean-checkout build of commit ed5af3a) with R41's partition views. Not committed;
the change is described here.

**What was read first.** ``make top-port-skew`` (flow/corwen_ca/port_skew_report.tcl, new
with commit 2a0cd38) takes the registers' clock arrivals as sign-off does, midway between early
and late, against the mean of all 10,871 registers of clk. On R41's tree, with the
placement estimate, the port registers below u_l2_path.u_cg_din, u_cg_out,
u_fwd_buffer.u_cg_in and the u_req_fanout slot and request gates arrived 23 to 41 ps after
the mean on average (leaves up to +48.5 ps), while those below u_l2_path.u_cg_net_out sat
at -2 ps after the balance had given their leaves 3 or 4 delay buffers each. The
balance's own measure (late arrival with its 5% derate, mean of the gated registers only)
had called them within 20 ps. The late gates sit below two or three delay buffers that
the tree builder put in (delaynet_52 to 62); no balance buffer was on their leaves.

**Change tried (cts.tcl).** The balance took sign-off's measure, and, before it, a gate
whose port registers averaged more than 15 ps late moved its clock pin one buffer up the
tree, up to three passes, taken back where it overshot past -20 ps. A first run also
moved the domain gate u_cg_top.u_icg up to the clk port: that moved the mean with it
(-100 ps) and left setup at -99.3 ps after the tree's repair, so domain gates were left
out. The second run moved seven gates (u_cg_din +35.3 to +4.2 ps, u_cg_out +43.5 to +14.0,
the two slot gates +46 and +43 to -8 and -12, u_cg_req +37.5 to +9.0) and put 147 delay
buffers on the leaves (R41: 161). After the tree's repair: setup +21.3 ps, hold +15.0 ps,
8,534 hold buffers (R41: 8,832), and every port register within 38 ps of the mean on the
placement estimate (none over 50 ps).

**Global route.** Before the first repair round setup read -725.3 ps and hold -235.6 ps
(R41: -124.0 and -37.3 ps); the round left -166.3 ps and -69.2 ps, and the run was
stopped. The worst path is the clock gating check of u_l2_path.u_cg_skid from the input
l2_dout_ready: the input delay counts from the SDC's reference register, which the repair
script chooses when it reads the SDC, before the global-route parasitics are estimated.
It chose u_l2_path.skid_q[129], whose leaf net (clkbuf_leaf_12_u_l2_path.skid_clk) reads
310 ps of wire on the global route, so the register, and with it every input and output
budget, stood about 300 ps after the mean. The same order holds in R41's flow, where the
chosen register happened to lie near the mean. The trial was not pursued further; the gate moves stay a candidate, with the reference register chosen after the
parasitics (global_route_repair.tcl reads the SDC before estimate_parasitics).
