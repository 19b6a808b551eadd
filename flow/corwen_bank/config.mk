# ============================================================================
# config.mk : ORFS settings for the bank partition
# ============================================================================

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = corwen_bank
export DESIGN_NICKNAME = corwen_bank
export PLATFORM        = asap7

BANK_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BANK_ROOT := $(abspath $(BANK_FLOW)/../..)
BANK_RTL  ?= corwen_pkg corwen_clock_gate corwen_sync corwen_tag_ram corwen_tag_array \
             corwen_payload_ram corwen_pending_table corwen_snoop_pipe corwen_out_queue \
             corwen_probe_queue corwen_init_sweep corwen_bank_bist corwen_bank_regs corwen_bank

export VERILOG_FILES   = $(foreach unit,$(BANK_RTL),$(BANK_ROOT)/rtl/$(unit).sv)
export SDC_FILE        = $(BANK_ROOT)/constraints/corwen_bank.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ============================================================================
# Corners
# ============================================================================

# Synthesis maps at the slow corner; later stages load both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires estimated on M5
export LAYER_PARASITICS_FILE = $(BANK_ROOT)/flow/common/asap7_rc.tcl

# ============================================================================
# Synthesis
# ============================================================================

# LVT comes first, so flops and clock buffers are LVT. SLVT cells are
# loaded but kept from synthesis and repair (the Makefile's don't-use list),
# for the swaps on the routed database (eco.tcl).
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform's adder map chains half adders (HAxp5): the 32-bit event
# counters then missed 1 GHz by 290 ps. Without it, adders and counters get
# Kogge-Stone carry lookahead.
export ADDER_MAP_FILE =

# ============================================================================
# Floorplan
# ============================================================================

# Partition outline 129.6 x 86.4 um (2400 sites by 320 rows), core inset by
# 1.08 um (four rows) on every side.
export DIE_AREA            = 0 0 129.6 86.4
export CORE_AREA           = 1.08 1.08 128.52 85.32

export FOOTPRINT_TCL       = $(BANK_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(BANK_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export TAPCELL_TCL         = $(BANK_FLOW)/tapcell.tcl
export PDN_TCL             = $(BANK_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.66
export PRE_GLOBAL_PLACE_TCL  = $(BANK_FLOW)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/place_checks.tcl

# Slew is repaired to 75% of the SDC's 0.2 ns, here and at global route. In
# run R18 the incremental global route after repair lengthened nets again,
# and 267 pins ended over 0.2 ns at sign-off's slow corner (worst 0.289 ns
# at a clock gate's enable, driven by an INVx1; the flow's own estimate of
# the routed database gave 0.291 ns there).
#
# In run R22 49 pins still ended between 0.2 and 0.267 ns at sign-off's
# slow corner, on nets that detailed routing took round the pending table.
# A margin of 40% (run R24) gave more buffers, a harder route and 51 pins
# up to 0.405 ns, so the margin stays at 25%.
export SLEW_MARGIN           = 25

# ============================================================================
# Clock tree
# ============================================================================

# A BUFx12 tree estimated on M5 (LAYER_PARASITICS_FILE). The SRAM clock
# pins leave the net before CTS and join the register tree after it.
# The root nets of the 64 pending entries' gated address clocks took
# double-spaced tracks in the pending table, where global routing
# overflowed, so no net gets a non-default rule.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# In run R22 one pending entry's address registers shared a leaf net over
# 38 um, at 74 ps of clock slew (TT) against sign-off's 60 ps. The slew
# there is the wire's: a faster driver took it from 74.5 to 74.3 ps. Leaf
# clusters are held within 20 um, which met the clock slew in run R24.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_max_diameter 20 \
                                -repair_clock_nets -buf_list $(CTS_BUF_LIST) -apply_ndr none
export PRE_CTS_TCL            = $(BANK_FLOW)/sram_clocks.tcl
export POST_CTS_TCL           = $(BANK_FLOW)/cts.tcl

# Timing is repaired in POST_CTS_TCL, after the SDC has been read again on
# the built tree. SDC_FILE is no longer set by then.
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC               = $(SDC_FILE)

# Hold margin covers the step from estimated to extracted parasitics at
# the fast corner, on top of the SRAMs' own 50 ps hold. Run R18 ended at
# -2.3 ps of setup at sign-off with 10 ps of setup margin here, so the
# margin is 20. In run R22 a clock gate's enable, met by 13 ps at global
# route, missed by 54 ps at sign-off; a margin of 40 (run R24) left four
# endpoints up to 33 ps short. The chain inputs get 40 ps more hold margin
# in cts.tcl.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(BANK_FLOW)/routing.tcl
export PRE_DETAIL_ROUTE_TCL   = $(BANK_FLOW)/fill.tcl

# ============================================================================
# Detailed routing
# ============================================================================

# The router's passes are bounded, so that a database is always written
# within a working session; a run that ends with violations is a failed
# run. Run R24 (with more buffers from the slew margin) was at 3
# violations after pass 10, where R22 had reached none after pass 9. R54
# was still at 23, beside the pin edge's power vias, after pass 20.
export DETAILED_ROUTE_END_ITERATION = 40

# ============================================================================
# ECO after detailed routing
# ============================================================================

# The routed database is extracted and its last late paths and slow pins
# are met by threshold-voltage swaps, which change no wire, and by buffers,
# whose nets are routed again (eco.tcl, with eco_analysis.tcl and
# eco_apply.tcl). A route that stops on pins without an access point
# (DRT-1231) names them, and make runs the stage again with their nets
# routed again too. A second round, in a session of its own after this
# stage, reads the wires that the first routed (eco_round.tcl,
# BANK_ECO_ROUNDS in the Makefile).
export PRE_FILLCELL_TCL       = $(BANK_FLOW)/eco.tcl

# ============================================================================
# Finishing
# ============================================================================

# The fake SRAMs have no layout.
export GDS_ALLOW_EMPTY        = fake.*

# ============================================================================
# Views
# ============================================================================

# The typical timing view is written in a session of its own.
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Stage inputs
# ============================================================================

# ORFS tracks the RTL, the SDC and the step scripts that it names, by date.
# These add each stage's part of this file, written apart by the project's
# Makefile, and the hooks that ORFS does not track.
BANK_SETTINGS = $(BANK_ROOT)/settings
BANK_SCAN     = $(BANK_ROOT)/flow/common/scan.tcl

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: \
    $(wildcard $(BANK_SETTINGS)/design.mk $(BANK_SETTINGS)/corners.mk $(BANK_SETTINGS)/synthesis.mk)
$(RESULTS_DIR)/2_1_floorplan.odb: \
    $(wildcard $(BANK_SETTINGS)/floorplan.mk) $(POST_FLOORPLAN_TCL) $(BANK_SCAN) $(LAYER_PARASITICS_FILE)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: \
    $(wildcard $(BANK_SETTINGS)/placement.mk)
$(RESULTS_DIR)/3_3_place_gp.odb: \
    $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(BANK_FLOW)/scan_chains.tcl $(BANK_SCAN) \
    $(BANK_ROOT)/flow/common/port_registers.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: \
    $(wildcard $(BANK_SETTINGS)/clock.mk) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(SDC_FILE)
$(RESULTS_DIR)/5_1_grt.odb: $(wildcard $(BANK_SETTINGS)/routing.mk) $(PRE_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: \
    $(wildcard $(BANK_SETTINGS)/detailed.mk) $(PRE_DETAIL_ROUTE_TCL)
$(RESULTS_DIR)/5_3_fillcell.odb: \
    $(wildcard $(BANK_SETTINGS)/eco.mk) $(PRE_FILLCELL_TCL) $(BANK_FLOW)/eco_analysis.tcl $(BANK_FLOW)/eco_apply.tcl \
    $(BANK_ROOT)/flow/common/eco_swaps.tcl
$(RESULTS_DIR)/6_1_fill.odb: $(wildcard $(BANK_SETTINGS)/finishing.mk)
