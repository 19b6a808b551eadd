# ============================================================================
# corwen_ca.sdc : top level timing in every mode
# ============================================================================

# Units are ps and fF, as in the kit's Liberty. Sign-off reads the modes
# func, shift and capture. The implementation flow reads mode flow: the
# functional clocks with test_mode and scan_en left free, so that their nets
# are buffered and the scan paths get hold repair.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture flow}} {
    error "corwen_ca.sdc: unknown mode '$mode'"
}

# ============================================================================
# Core clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# ============================================================================
# Register ring clock
# ============================================================================

# In the test modes the ring clock mux selects the top's domain clock, so
# ring_clk reaches no register there.
if {$mode in {func flow}} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}

# ============================================================================
# Staggered shift clocks
# ============================================================================

# Each domain gate passes one clk pulse in five, domain k at k ns. The clock
# is defined on the gate cell's output, because the one-hot enable ring
# that selects the pulse is not a path the timer can follow. Edge n of clk
# lies at (n - 1) x 500 ps, so domain k rises on edge 2k + 1, falls on the
# next and rises again ten edges later.
if {$mode eq "shift"} {
    foreach {name gate domain} {
        shift_clk_top   u_cg_top   0
        shift_clk_bank0 u_cg_bank0 1
        shift_clk_bank1 u_cg_bank1 2
        shift_clk_bank2 u_cg_bank2 3
        shift_clk_bank3 u_cg_bank3 4
    } {
        set rise [expr {2 * $domain + 1}]
        create_generated_clock -name $name \
            -source [get_ports clk] -master_clock clk \
            -edges [list $rise [expr {$rise + 1}] [expr {$rise + 10}]] \
            [get_pins $gate.u_icg/GCLK]
    }
}

# ============================================================================
# Uncertainty
# ============================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test controls
# ============================================================================

# Functional operation: the ring mux takes ring_clk and every scan mux its
# functional data. The scan inputs are tied low outside test (Corwen-CA
# Integration Notes), so a chain that starts on a ring-domain flop or in a
# partition sets no functional path.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_in[*]]
}

# Shift: both controls stay high for the whole load and unload. OpenSTA
# passes no edge through an ICG whose SE is tied high, so the flow leaves the
# registers behind the functional gates untimed in this mode; sign-off
# times them.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Capture: scan_en falls only while the capture controller holds every
# domain gate closed, so it is static whenever a register is clocked.
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers, loads and limits
# ============================================================================

set_max_transition 200 [current_design]
set_max_fanout     32  [current_design]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The buffer SRAMs have only a typical view, so they take twice the cell
# derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram7_64x256]

# A partition read from its typical view stands in for the slow and fast
# ones, so it takes the same 10% as the SRAMs.
foreach library [get_libs -quiet *] {
    set view [$library find_liberty_cell corwen_bank]
    if {$view eq "NULL"} continue
    if {![string match *_typ* [file tail [get_property $library filename]]]} continue
    set_timing_derate -early 0.90 -cell_delay $view
    set_timing_derate -late  1.10 -cell_delay -cell_check $view
}

# ============================================================================
# Ports against the mean clock arrival
# ============================================================================

# Every port is registered in the top's own domain, which runs on
# shift_clk_top in shift.
source /opt/signoff/sdc.tcl
if {$mode eq "shift"} {
    set outside [at_mean_arrival shift_clk_top]
} else {
    set outside [at_mean_arrival clk]
}

# ----------------------------------------------------------------------------
# Network address: ordered request, snoop response, request out
# ----------------------------------------------------------------------------

set address_inputs  [get_ports {snoop_req_valid snoop_req[*] net_req_credit}]
set address_outputs [get_ports {snoop_rsp[*] net_req_valid net_req[*]}]

set_input_delay  {*}$outside -max 500 $address_inputs
set_input_delay  {*}$outside -min 0   $address_inputs
set_output_delay {*}$outside -max 500 $address_outputs
set_output_delay {*}$outside -min 0   $address_outputs

# ----------------------------------------------------------------------------
# Network data in and out
# ----------------------------------------------------------------------------

set data_inputs  [get_ports {net_din_valid net_din[*] net_dout_credit}]
set data_outputs [get_ports {net_din_credit net_dout_valid net_dout[*]}]

set_input_delay  {*}$outside -max 450 $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max 450 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

# ----------------------------------------------------------------------------
# L2 requests and data
# ----------------------------------------------------------------------------

set l2_inputs  [get_ports {l2_req_valid l2_req[*] l2_din_valid l2_din[*] l2_dout_ready}]
set l2_outputs [get_ports {l2_req_ready l2_din_ready l2_dout_valid l2_dout[*]}]

set_input_delay  {*}$outside -max 350 $l2_inputs
set_input_delay  {*}$outside -min 0   $l2_inputs
set_output_delay {*}$outside -max 350 $l2_outputs
set_output_delay {*}$outside -min 0   $l2_outputs

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

# In the test modes the ring node runs in the top's domain, and the tester
# drives the ring with the network address share. In mode flow the ring
# registers see both clocks, and the ports take the same share against clk.
set ring_inputs  [get_ports {ring_in_valid ring_in[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out[*]}]

if {$mode eq "func"} {
    set ring_outside [at_mean_arrival ring_clk]
    set ring_budget  4500
} else {
    set ring_outside $outside
    set ring_budget  500
}
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# Mode flow only: the ports' share against clk is the tighter of the two
# modes that sign-off times, so the flow does not also time them against
# the ring registers' own clock, where the crossing bound below would take
# the port's share as a core-cycle crossing.
if {$mode eq "flow"} {
    set_false_path -from $ring_inputs -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -to $ring_outputs
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# In shift the tester takes 500 ps of the window at each end. Against
# shift_clk_top a chain of bank 0 has 1 ns from its input and a chain of
# bank 3 1 ns to its output, so a larger share would not fit there. In the
# other modes the scan ports carry no test data and take the tightest
# interface budget, 350 ps. A chain ends wherever its stitching order cuts
# it, up to the far end of the spine from its west pin.
#
# The flow times the scan outputs in one cycle at the functional budget, as
# func does. With five cycles, two chain ends of bank 3 missed shift's
# 500 ps by 56 ps at sign-off (R33); timed at 500 ps, a top chain end missed
# func's 350 ps by 31 ps (R37).
set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]

if {$mode eq "shift"} {
    set scan_budget 500
} else {
    set scan_budget 350
}
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# Mode flow only: the scan inputs carry data only in shift, where every
# domain is clocked at 5 ns. Timed at 1 ns with the outputs, the chain ends
# took 26 minutes of repair at global route (run R15). The flow therefore
# gives the inputs five cycles of clk for setup and holds them against the
# same launch edge. Sign-off's shift mode times them against the staggered
# shift clocks.
#
# The same holds for the scan input of every flop: with scan_en free, a
# chain link with its hold buffers was timed at 1 ns, and repair at global
# route spent its time on links at -57 ps that shift times at 5 ns. Hold
# on every link stays timed against its own launch edge.
if {$mode eq "flow"} {
    set_multicycle_path 5 -setup -from $scan_inputs
    set_multicycle_path 4 -hold  -from $scan_inputs
    # Before the scan flops are swapped in there are no links.
    set chain_links [get_pins -quiet -hierarchical */SI]
    if {[llength $chain_links]} {
        set_multicycle_path 5 -setup -to $chain_links
        set_multicycle_path 4 -hold  -to $chain_links
    }
}

# ============================================================================
# Asynchronous resets
# ============================================================================

set resets [get_ports {rst_n ring_rst_n}]

# Both resets are asynchronous to every clock and enter through two-flop
# synchronizers, and rst_n also gates the ready and credit outputs. A bound
# of one core cycle keeps those wires short while the hold check, which has
# no meaning for an asynchronous edge, is dropped.
set_max_delay 1000 -ignore_clock_latency -from $resets
# no hold check on an asynchronous reset edge
set_false_path -hold -from $resets

# rst_n gates l2_req_ready, l2_din_ready and net_din_credit through one gate
# each, so that they are 0 in the first cycle of a core reset. That edge has
# no clock, so the bound is one core cycle from pin to pin. The timer takes an
# output's external delay off a path bound, so each bound adds its port's
# budget back.
set_max_delay [expr {1000 + 450}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_ports net_din_credit]
# the L2 ready outputs, with their 350 ps budget added back
set_max_delay [expr {1000 + 350}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_ports {l2_req_ready l2_din_ready}]

# ============================================================================
# Ring to core crossing
# ============================================================================

# The crossing is a toggle handshake whose data is held for at least two
# cycles of the receiving clock. The bound of one core cycle keeps the data
# bits within a cycle of their toggle, and the hold check across the
# asynchronous boundary is dropped. In mode flow the same bound also covers
# the ring registers, which both clocks reach through the ring clock mux;
# no clock is defined on the mux, so the tree builder meets no two clocks
# on one pin.
if {$mode in {func flow}} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # the same bound from the core to the ring
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # no hold check across the asynchronous boundary
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # nor in the other direction
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
