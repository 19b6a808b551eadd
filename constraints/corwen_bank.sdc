# ============================================================================
# corwen_bank.sdc : bank partition timing in every mode
# ============================================================================

# Units are ps and fF, as in the kit's Liberty.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "corwen_bank.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clock
# ============================================================================

# In shift the top's bank clock gate passes one clk pulse in five, so the
# pin sees the staggered 200 MHz shift clock.
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Test controls
# ============================================================================

if {$mode eq "func"} {
    # The top holds test_mode low outside test.
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is low outside test, so every flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
}

if {$mode eq "shift"} {
    # test_mode stays high for the whole test, which also idles the SRAMs.
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is high for the whole load and unload of the chains.
    set_case_analysis 1 [get_ports scan_en]
}

if {$mode eq "capture"} {
    # test_mode stays high through the launch and capture pulses.
    set_case_analysis 1 [get_ports test_mode]
    # scan_en falls only while the top's capture controller holds every
    # domain clock off, so it is static whenever the bank is clocked.
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Electrical limits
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

# The SRAMs have only a typical view, so their delays and their setup
# checks take twice the cell derate, as the top's buffer SRAMs do.
foreach macro {fakeram7_256x34 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */$macro]
}

# ============================================================================
# Ports against the mean clock arrival
# ============================================================================

# Every port is registered at the pin on both sides, so each top-to-bank path
# is flop to flop. The top's share of the 1000 ps cycle is its clock-to-Q at
# the slow corner (90 ps), up to 150 um of repeated route across the spine
# (150 ps), 30 ps of clock skew between the levels and the 5% late derate on
# them, about 285 ps, taken as 300 ps. The bank keeps 670 ps after
# uncertainty, far more than a register at the pin needs.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival clk]
set top_share 300

# ----------------------------------------------------------------------------
# Functional interfaces
# ----------------------------------------------------------------------------

set inputs  {}
set outputs {}

# Snoop requests from the fan-out register, responses to the merge register
lappend inputs  snp_*
lappend outputs rsp_*

# Allocation from the L2 request path
lappend inputs  alloc_valid alloc_op* alloc_addr* alloc_way* alloc_l2id*
lappend outputs alloc_ready

# Outbound queue to issue arbitration
lappend inputs  out_pop
lappend outputs out_valid out_op* out_addr* out_way* out_entry*

# Probe queue to the L2 data path
lappend inputs  probe_pop
lappend outputs probe_valid probe_kind* probe_addr* probe_way* probe_agent* probe_txn*

# Landing and forward decision, with the forward buffer
lappend inputs  fill_* fwd_cap
lappend outputs fwd_valid fwd_line* fwd_entry* fwd_l2id* fwd_state* fwd_net fwd_agent* fwd_txn*

# Register bus from the ring node
lappend inputs  csr_valid csr_write csr_addr* csr_wdata*
lappend outputs csr_rvalid csr_rdata*

# BIST, reset and test controls
lappend inputs  bist_start rst test_mode scan_en
lappend outputs bist_busy bist_done bist_fail*

set_input_delay  {*}$outside -max $top_share [get_ports $inputs]
set_input_delay  {*}$outside -min 0          [get_ports $inputs]
set_output_delay {*}$outside -max $top_share [get_ports $outputs]
set_output_delay {*}$outside -min 0          [get_ports $outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# In shift the tester's edge and the top's feed to the pin take up to 40% of
# the 5000 ps shift period. In the other modes the chain ports carry the
# functional budget.
if {$mode eq "shift"} {
    set scan_share 2000
} else {
    set scan_share $top_share
}
set_input_delay  {*}$outside -max $scan_share [get_ports scan_in*]
set_input_delay  {*}$outside -min 0           [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
