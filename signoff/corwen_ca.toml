# ============================================================================
# corwen_ca.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/corwen_ca.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/corwen_ca/results/1_2_yosys.v"
odb   = "build/corwen_ca/results/6_final.odb"
gds   = "build/corwen_ca/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/corwen_ca.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corwen_ca.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/corwen_ca.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Drivers and loads of every port, and a floor for the ports that the
# specification's budgets leave out in a mode (test ports, and the network, L2
# and ring ports in shift): the tightest interface budget, 350 ps.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/corwen_sram_fault_pkg.sv", "models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/corwen_sram_fault_pkg.sv", "models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/corwen_sram_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

[[macro]]
name = "corwen_bank"
lef  = "build/corwen_bank/views/corwen_bank.lef"
gds  = "build/corwen_bank/results/6_final.gds"
lib  = { slow = "build/corwen_bank/views/corwen_bank_slow.lib", typical = "build/corwen_bank/views/corwen_bank_typical.lib", fast = "build/corwen_bank/views/corwen_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the top's chains stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["net_req[60]", "net_req[61]", "net_req[62]", "net_req[63]", "net_req[64]", "net_req[65]", "net_req[66]", "net_req[67]", "net_req[68]", "net_req[69]", "net_req[70]", "net_req[71]", "net_req[72]", "net_req[73]", "net_req[74]", "net_req[75]", "net_req[76]", "net_req[77]", "net_req[78]", "net_req[79]", "net_req[80]", "net_req[81]", "net_req[82]", "net_req[83]", "net_req[84]", "net_req[85]", "net_req[86]", "net_req[87]", "net_req[88]", "net_req[89]", "net_req[90]", "net_req[91]", "net_req[92]", "net_req[93]", "net_req[94]", "net_req[95]"]
reason = "reserved request bits, driven 0 by the agent (Corwen-CA Interface, Request)"

# The agent sends only FILL (1) and PROBE (2) on l2_dout, so the type's top
# bit is always 0.
[[allow]]
what   = "constant_output"
names  = ["l2_dout[269]"]
reason = "type bit 2, 0 for FILL and PROBE (Corwen-CA Interface, Data beat)"

[[allow]]
what   = "unread_input"
names  = ["snoop_req[60]", "snoop_req[61]", "snoop_req[62]", "snoop_req[63]", "snoop_req[64]", "snoop_req[65]", "snoop_req[66]", "snoop_req[67]", "snoop_req[68]", "snoop_req[69]", "snoop_req[70]", "snoop_req[71]", "snoop_req[72]", "snoop_req[73]", "snoop_req[74]", "snoop_req[75]", "snoop_req[76]", "snoop_req[77]", "snoop_req[78]", "snoop_req[79]", "snoop_req[80]", "snoop_req[81]", "snoop_req[82]", "snoop_req[83]", "snoop_req[84]", "snoop_req[85]", "snoop_req[86]", "snoop_req[87]", "snoop_req[88]", "snoop_req[89]", "snoop_req[90]", "snoop_req[91]", "snoop_req[92]", "snoop_req[93]", "snoop_req[94]", "snoop_req[95]"]
reason = "reserved request bits, ignored on input (Corwen-CA Interface, Request)"

[[allow]]
what   = "unread_input"
names  = ["l2_req[2]", "l2_req[3]", "l2_req[4]", "l2_req[5]", "l2_req[6]", "l2_req[7]", "l2_req[8]", "l2_req[60]", "l2_req[61]", "l2_req[62]", "l2_req[63]", "l2_req[64]", "l2_req[65]", "l2_req[66]", "l2_req[67]", "l2_req[68]", "l2_req[69]", "l2_req[70]", "l2_req[71]", "l2_req[72]", "l2_req[73]", "l2_req[74]", "l2_req[75]", "l2_req[76]", "l2_req[77]", "l2_req[78]", "l2_req[79]", "l2_req[80]", "l2_req[81]", "l2_req[82]", "l2_req[83]", "l2_req[84]", "l2_req[85]", "l2_req[86]", "l2_req[87]", "l2_req[88]", "l2_req[89]", "l2_req[90]", "l2_req[91]", "l2_req[92]", "l2_req[93]", "l2_req[94]", "l2_req[95]"]
reason = "the agent field, ignored on l2_req, and the reserved bits (Corwen-CA Interface, Request)"

# The forward buffer counts the beats of each line itself, and every beat on
# net_din is DATA with state 0.
[[allow]]
what   = "unread_input"
names  = ["net_din[266]", "net_din[267]", "net_din[268]", "net_din[269]", "net_din[285]", "net_din[286]"]
reason = "beat, type and state of a DATA beat (Corwen-CA Interface, Data beat)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_crossing.req_toggle_q", "u_ring_crossing.clear_toggle_q", "u_ring_crossing.ack_toggle_q", "u_ring_crossing.core_reset_flag_q"]
reason = "request, clear and acknowledge toggles of the register ring crossing, and the core reset flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_crossing.hold_write_q", "u_ring_crossing.hold_addr_q", "u_ring_crossing.hold_wdata_q"]
reason = "the ring half holds the access from its request toggle until the acknowledge returns; the core half takes it when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_crossing.answer_badaddr_q", "u_ring_crossing.answer_rdata_q"]
reason = "the core half holds the answer from its acknowledge toggle on; the ring half takes it once the synchronized acknowledge equals its request toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_rst_sync.reset"]
to     = ["u_ring_crossing.u_ring_rst_in_sync.stage1"]
reason = "the ring domain's synchronized reset, brought into the core clock through a two-stage synchronizer to hold the crossing's core half in reset until the ring half has been reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.stage1", "u_ring_crossing.u_ring_rst_core_sync.stage1"]
reason = "ring reset, released through a synchronizer in each domain"

# Bits 7:5 of each bank's snoop response are tied to 0 inside the partition,
# so its timing view has no arc for them.
[[crossing]]
scheme = "static"
from   = ["u_bank*.rsp_data"]
to     = ["u_rsp_merge.merge_q"]
reason = "constant 0 (Corwen-CA Interface, Snoop response)"

# A top chain ends on a ring-domain register, and which one depends on the
# stitching by location (access_wdata up to R29, ring_out in R33,
# capture_low_q in R37). scan_out carries the chain only in shift mode; in
# the other modes the SDC times it against clk like any output.
[[crossing]]
scheme = "other"
from   = ["u_ring_node.*"]
to     = ["scan_out"]
modes  = ["func", "capture"]
reason = "scan path to a scan_out port, used only in shift mode"

[power]
mode     = "func"
workload = "test=storm"
