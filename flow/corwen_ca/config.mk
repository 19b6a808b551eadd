# ==============================================================================
# config.mk : ORFS settings of the corwen_ca top level
# ==============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/corwen_ca
BANK_VIEWS  ?= $(TOP_ROOT)/build/corwen_ca/abstract
BANK_GDS    ?= $(TOP_ROOT)/build/corwen_bank/results/6_final.gds

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = corwen_ca
export DESIGN_NICKNAME = corwen_ca
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
export SDC_FILE      = $(TOP_ROOT)/constraints/corwen_ca.sdc
export SIGNOFF_MODE  = flow

# The partition's abstract without its M6 obstruction (routing.tcl)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(BANK_VIEWS)/corwen_bank_top.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The partition's own SRAM wrappers are read with the rest of the RTL, so
# their macros must be known cells too.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ==============================================================================
# Corners
# ==============================================================================

# Synthesis maps at the slow corner; the later stages time slow and fast
# together, with the partition's view of each corner, or its typical view
# for both where it has no other.
BANK_SLOW_LIB := $(firstword $(wildcard $(BANK_VIEWS)/corwen_bank_slow.lib $(BANK_VIEWS)/corwen_bank_typ.lib))
BANK_FAST_LIB := $(firstword $(wildcard $(BANK_VIEWS)/corwen_bank_fast.lib $(BANK_VIEWS)/corwen_bank_typ.lib))

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_FAST_LIB)

# The typical corner serves only the hand-off views.
BANK_TYPICAL_LIB := $(firstword $(wildcard $(BANK_VIEWS)/corwen_bank_typical.lib $(BANK_VIEWS)/corwen_bank_typ.lib))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BANK_TYPICAL_LIB)

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = corwen_bank
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/synth_blackbox.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform's adder map builds counters as ripple chains of half adders
# (a 32-bit count took 1.4 ns); without it the adders are mapped as
# prefix trees.
export ADDER_MAP_FILE =

# The first Vt gives the flops and clock buffers. SLVT cells are loaded but
# kept from synthesis and repair (the don't-use list below), for the swaps
# of the ECO on the routed database (eco.tcl), as in the partition.
export ASAP7_USE_VT = RVT LVT SLVT

# DFFHQx4 has no scan twin, so flops are kept to DFFHQN for the scan swap.
# The platform sets this list with '=', which only 'override' outranks.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
export DONT_USE_CELLS

# ==============================================================================
# Floorplan
# ==============================================================================

# Die of two partition rows and a 77.76 um spine (288 rows), with 2.16 um
# to the core. The spine was first 51.84 um, which left 2.5 um above and
# below the buffer SRAMs for all east-west routing on M2 to M4.
export DIE_AREA  = 0 0 272.16 254.88
export CORE_AREA = 2.16 2.16 270.00 252.72

# Routing channel between partitions, and the data path between the pin
# edges of the two buffer SRAMs.
export PARTITION_CHANNEL = 8.64
export BUFFER_GAP        = 43.2

# Width over which the north and south ports are spread, centred on the die
export PIN_SPAN          = 200

export FOOTPRINT_TCL       = $(TOP_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(TOP_SCRIPTS)/pdn_post.tcl

export POST_FLOORPLAN_TCL  = $(TOP_SCRIPTS)/scan_flops.tcl

# The partition's rows are tapped with TAPCELL_ASAP7_75t_L. Sign-off's LVS
# counts a tap only if its master is in the top's own database, so with the
# platform's RVT tap here it found 1,556 partition n-wells untied (R33). Both
# levels use the same tap.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# Clock wires estimated on M5, as in the partition
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/flow/common/asap7_rc.tcl

# ==============================================================================
# Routing layers
# ==============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(TOP_SCRIPTS)/routing.tcl
export PRE_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/routing.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_SCRIPTS)/global_route_pre.tcl

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_SCRIPTS)/scan_chains.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_SCRIPTS)/port_buffers.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# A BUFx12 tree from the domain clock gates, estimated on M5. The buffer
# SRAMs' clock pins leave the net before CTS and join the register tree
# after it, where the SDC is read again and timing repaired.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/sram_clocks.tcl
export POST_CTS_TCL           = $(TOP_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS    = 1
export TOP_SDC                = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 15

# ==============================================================================
# Routing and finishing
# ==============================================================================

export PRE_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/fill.tcl

# The router's passes are bounded, so that a database is always written
# within a working session; a run that ends with violations is a failed run.
export DETAILED_ROUTE_END_ITERATION = 30

# Timing is repaired at global route as well, but not in the stage: the
# stock repair's incremental route did not converge (R33), and rounds of
# repair inside the stage's session made setup worse each time (R37).
# make top-grt runs each round in a session of its own
# (global_route_repair.tcl) on the stage's database.
export SKIP_INCREMENTAL_REPAIR = 1

# ECO after detailed routing: what the routed database's own extraction
# still finds late, early or slow is met by threshold-voltage swaps, by
# stronger port drivers and by buffers, with only the new and resized cells
# moved and their nets routed again (eco.tcl, with eco_analysis.tcl). In
# R38 the routed top reached sign-off with setup -44.6 ps, hold -15.0 ps
# and 190 pins over 0.2 ns of slew.
export PRE_FILLCELL_TCL = $(TOP_SCRIPTS)/eco.tcl

# Before the final database: scan port buffers of an older placement renamed
# without brackets, M8 and M9 given the extraction rules' resistance, and
# the partition's M6 obstruction put back into its master.
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_report_pre.tcl
export BANK_ABSTRACT_LEF    = $(BANK_VIEWS)/corwen_bank.lef

# The fake SRAMs have no layout. The partition's own GDS is merged in.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS  = $(wildcard $(BANK_GDS))
