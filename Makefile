# ============================================================================
# Makefile : build and check targets for Corwen-CA
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

export TMPDIR = /tmp

# ============================================================================
# Bank partition (corwen_bank)
# ============================================================================

BANK_BUILD   := $(CURDIR)/build/corwen_bank
BANK_INPUTS  := $(BANK_BUILD)/inputs
BANK_SOURCES := $(wildcard rtl/*.sv) constraints/corwen_bank.sdc \
                $(wildcard flow/common/*.tcl) $(wildcard flow/corwen_bank/*)

# The platform assigns DONT_USE_CELLS outright, so its list is repeated here
# with DFFHQx4 added, since that flop has no scan twin, and the SLVT cells,
# which only the routed database's swaps use.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# ORFS's rules are not safe under a parallel make, so each stage runs alone
# and takes its threads from NUM_CORES.
BANK_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(BANK_INPUTS)/flow/corwen_bank/config.mk \
            FLOW_HOME=$(FLOW_HOME) \
            WORK_HOME=$(BANK_BUILD) \
            RESULTS_DIR=$(BANK_BUILD)/results \
            LOG_DIR=$(BANK_BUILD)/logs \
            OBJECTS_DIR=$(BANK_BUILD)/objects \
            REPORTS_DIR=$(BANK_BUILD)/reports \
            NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-inputs bank-synth bank-floorplan bank-place check-floorplan-bank

# ORFS decides by file dates. Sources are copied into the build tree only
# when their content changes, and each stage's part of config.mk is kept
# apart, so a stage is redone only when something that it reads differs.
# build may be a link to an empty cache, so its target is made first.
bank-inputs:
	@mkdir -p "$$(readlink -m build)" $(BANK_INPUTS)/settings
	@for source in $(BANK_SOURCES); do \
	    mkdir -p $(BANK_INPUTS)/$$(dirname $$source); \
	    cmp -s $$source $(BANK_INPUTS)/$$source || cp $$source $(BANK_INPUTS)/$$source; \
	done
	@awk -v dir=$(BANK_INPUTS)/settings \
	    '/^# =+$$/ { ruled = 1; next } \
	     ruled && /^# [A-Z]/ { stage = tolower($$2); ruled = 0; next } \
	     { ruled = 0; if (stage != "") print > (dir "/" stage ".mk.new") }' \
	    flow/corwen_bank/config.mk
	@for new in $(BANK_INPUTS)/settings/*.mk.new; do \
	    cmp -s $$new $${new%.new} && rm $$new || mv $$new $${new%.new}; \
	done

bank-synth: bank-inputs
	$(BANK_ORFS) synth

bank-floorplan: bank-inputs
	$(BANK_ORFS) floorplan

bank-place: bank-inputs
	$(BANK_ORFS) place

# The placed database and the settings against the floorplan and scan targets
BANK_CHECK_ODB    ?= $(BANK_BUILD)/results/3_place.odb
BANK_CHECK_CONFIG ?= flow/corwen_bank/config.mk

check-floorplan-bank: bank-place
	CHECK_ODB=$(BANK_CHECK_ODB) CHECK_CONFIG=$(BANK_CHECK_CONFIG) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Bank clock tree, routing, finishing and views
# ----------------------------------------------------------------------------

# The stages after placement run on eight threads. Their own hooks print the
# timing. Once the SDC is read again on the built tree, an input that gates
# the clock (scan_en at the ICGs) has a reference pin behind its own gate,
# and the stock metrics' report_checks -from never ends, so it is skipped.
BANK_BACKEND = $(BANK_ORFS) SKIP_REPORT_METRICS=1

.PHONY: bank-cts bank-route bank-gds bank bank-views bank-backend-reports

bank-cts bank-gds bank bank-views: NUM_CORES := 8

# Routing runs on ten threads, so that the top's finishing and sign-off
# (four) can run beside it. The detailed router's result depends on its
# thread count.
bank-route: NUM_CORES := 10

bank-cts: bank-inputs
	$(BANK_BACKEND) cts

# The ECO in the fill step fails when its route stops with DRT-1231 and
# names the pins in eco_access.txt (flow/corwen_bank/eco.tcl); it is run
# again as long as each failure adds pins, up to five tries.
# Each later round of the ECO is a session of its own (eco_round.tcl) that
# reads the round before's database, copied to 5_route_eco<N-1>.odb, and
# replaces 5_route.odb, with the same retry; the stamp keeps a later make
# from running them again on their own result.
BANK_ECO_ROUNDS := 2

bank-route: bank-inputs
	@for try in 1 2 3 4 5; do \
	    before=$$(cat $(BANK_BUILD)/results/eco_access.txt 2>/dev/null | wc -l); \
	    $(BANK_BACKEND) route && break; \
	    after=$$(cat $(BANK_BUILD)/results/eco_access.txt 2>/dev/null | wc -l); \
	    [ $$after -gt $$before ] && [ $$try -lt 5 ] || exit 1; \
	    echo "bank-route: the ECO's route named $$((after - before)) pins without access; running it again"; \
	done
	@if [ ! $(BANK_BUILD)/results/5_route_eco.done -nt $(BANK_BUILD)/results/5_3_fillcell.odb ]; then \
	    for round in $(BANK_ECO_ROUNDS); do \
	        cp $(BANK_BUILD)/results/5_route.odb $(BANK_BUILD)/results/5_route_eco$$((round - 1)).odb || exit 1; \
	        for try in 1 2 3 4 5; do \
	            before=$$(cat $(BANK_BUILD)/results/eco_access.txt 2>/dev/null | wc -l); \
	            $(BANK_BACKEND) ECO_ROUND=$$round RUN_SCRIPT=$(BANK_INPUTS)/flow/corwen_bank/eco_round.tcl \
	                RUN_LOG_NAME_STEM=5_4_eco_$$round run && break; \
	            after=$$(cat $(BANK_BUILD)/results/eco_access.txt 2>/dev/null | wc -l); \
	            [ $$after -gt $$before ] && [ $$try -lt 5 ] || exit 1; \
	            echo "bank-route: round $$round of the ECO named $$((after - before)) pins without access; running it again"; \
	        done; \
	    done; \
	    touch $(BANK_BUILD)/results/5_route_eco.done; \
	fi

bank-gds: bank-inputs
	$(BANK_BACKEND) finish

bank: bank-gds

# Hand-off views: abstract, a timing view for each corner written in its own
# session, netlist, the sign-off extraction's parasitics, the SDC and its
# constraints written out for each mode
BANK_VIEWS   := $(BANK_BUILD)/views
BANK_SIGNOFF ?= build/signoff/full_bank

bank-views: bank-inputs
	@mkdir -p $(BANK_VIEWS)/work
	@for corner in SS TT FF; do \
	    test -f $(BANK_SIGNOFF)/parasitics/$$corner.spef || \
	        { echo "bank-views: no sign-off parasitics in $(BANK_SIGNOFF)"; exit 1; }; \
	done
	grep -v '^set_driving_cell' constraints/corwen_bank.sdc > $(BANK_VIEWS)/work/corwen_bank_views.sdc
	$(BANK_ORFS) BANK_VIEWS=$(BANK_VIEWS) BANK_VIEW_SDC=$(BANK_VIEWS)/work/corwen_bank_views.sdc \
	    BANK_VIEW_CORNER=slow BANK_VIEW_SPEF=$(CURDIR)/$(BANK_SIGNOFF)/parasitics/SS.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/corwen_bank/views.tcl RUN_LOG_NAME_STEM=views_slow run
	$(BANK_ORFS) BANK_VIEWS=$(BANK_VIEWS) BANK_VIEW_SDC=$(BANK_VIEWS)/work/corwen_bank_views.sdc \
	    BANK_VIEW_CORNER=typical BANK_VIEW_SPEF=$(CURDIR)/$(BANK_SIGNOFF)/parasitics/TT.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/corwen_bank/views.tcl RUN_LOG_NAME_STEM=views_typical run
	$(BANK_ORFS) BANK_VIEWS=$(BANK_VIEWS) BANK_VIEW_SDC=$(BANK_VIEWS)/work/corwen_bank_views.sdc \
	    BANK_VIEW_CORNER=fast BANK_VIEW_SPEF=$(CURDIR)/$(BANK_SIGNOFF)/parasitics/FF.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/corwen_bank/views.tcl RUN_LOG_NAME_STEM=views_fast run
	cp $(BANK_BUILD)/results/6_final.v $(BANK_VIEWS)/corwen_bank.v
	cp $(BANK_BUILD)/results/6_final.gds $(BANK_VIEWS)/corwen_bank.gds
	cp $(BANK_SIGNOFF)/parasitics/SS.spef $(BANK_VIEWS)/corwen_bank_slow.spef
	cp $(BANK_SIGNOFF)/parasitics/TT.spef $(BANK_VIEWS)/corwen_bank_typical.spef
	cp $(BANK_SIGNOFF)/parasitics/FF.spef $(BANK_VIEWS)/corwen_bank_fast.spef
	cp constraints/corwen_bank.sdc $(BANK_VIEWS)/corwen_bank.sdc
	@for mode in func shift capture; do \
	    $(BANK_ORFS) VIEW_MODE=$$mode VIEW_SDC_IN=$(CURDIR)/constraints/corwen_bank.sdc \
	        VIEW_ODB=$(BANK_BUILD)/results/6_final.odb VIEW_SDC_OUT=$(BANK_VIEWS)/corwen_bank_$$mode.sdc \
	        RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode run || exit 1; \
	done
	@for view in corwen_bank.lef corwen_bank_slow.lib corwen_bank_typical.lib corwen_bank_fast.lib \
	    corwen_bank_func.sdc corwen_bank_shift.sdc corwen_bank_capture.sdc; do \
	    test -s $(BANK_VIEWS)/$$view || { echo "bank-views: $$view was not written"; exit 1; }; \
	done

# Routed layout picture and report excerpts for the run record
BANK_BACKEND_OUT := build/bank_backend

bank-backend-reports:
	@mkdir -p $(BANK_BACKEND_OUT)
	klayout -zz -rd routed=$(BANK_BUILD)/results/6_final.def \
	    -rd lefs="$$(ls $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef)" \
	    -rd image=$(BANK_BACKEND_OUT)/corwen_bank_routed.png -r flow/corwen_bank/layout_image.py
	python3 flow/corwen_bank/backend_report.py --signoff $(BANK_SIGNOFF) --logs $(BANK_BUILD)/logs \
	    --out $(BANK_BACKEND_OUT)/corwen_bank_backend.txt

# ============================================================================
# Top level (corwen_ca)
# ============================================================================

TOP_BUILD        := $(CURDIR)/build/corwen_ca
TOP_INPUTS       := $(TOP_BUILD)/inputs
TOP_SOURCES      := $(wildcard rtl/*.sv) constraints/corwen_ca.sdc \
                    $(wildcard flow/common/*.tcl) $(wildcard flow/corwen_ca/*)
TOP_RESULTS      := $(TOP_BUILD)/results
TOP_VIEWS        := $(TOP_BUILD)/abstract
TOP_REPORTS      := $(CURDIR)/build/top_flow
TOP_BANK_RESULTS ?= $(BANK_BUILD)/results

TOP_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_INPUTS)/flow/corwen_ca/config.mk \
           BANK_GDS=$(BANK_BUILD)/results/6_final.gds \
           FLOW_HOME=$(FLOW_HOME) \
           WORK_HOME=$(TOP_BUILD) \
           RESULTS_DIR=$(TOP_RESULTS) \
           LOG_DIR=$(TOP_BUILD)/logs \
           OBJECTS_DIR=$(TOP_BUILD)/objects \
           REPORTS_DIR=$(TOP_BUILD)/reports \
           NUM_CORES=$(NUM_CORES) \
           BANK_VIEWS=$(TOP_VIEWS)

.PHONY: top-inputs top-synth top-abstract top-floorplan top-place top-report top-routed-image ir-estimate \
        top-cts top-grt top-route top-gds top-views top-port-skew

# As for the partition, ORFS reads copies of the sources that change only
# when their content does, so that a new date alone redoes no stage.
top-inputs:
	@mkdir -p "$$(readlink -m build)" $(TOP_INPUTS)
	@for source in $(TOP_SOURCES); do \
	    mkdir -p $(TOP_INPUTS)/$$(dirname $$source); \
	    cmp -s $$source $(TOP_INPUTS)/$$source || cp $$source $(TOP_INPUTS)/$$source; \
	done

# Synthesis leaves the partitions as black boxes, so it needs no view of them.
top-synth: top-inputs
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	@awk '$$NF == "cells" { cells = $$1 } END { if (cells == "") exit 1; print "corwen_ca cells: " cells }' \
	    $(TOP_BUILD)/reports/synth_stat.txt

# The partition's own abstract, else an early one from its latest database,
# else an outline from its RTL ports. The top's flow reads a copy without the
# M6 obstruction, which its routing script puts back as a routing blockage.
top-abstract: top-inputs
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    flow/corwen_ca/partition_views.sh $(CURDIR) $(TOP_BANK_RESULTS) $(TOP_VIEWS)
	@awk '/^  OBS/ { obstruction = 1 } \
	     obstruction && /^    LAYER/ { skip = ($$2 == "M6") } \
	     /^  END/ { obstruction = 0; skip = 0 } \
	     !skip' $(TOP_VIEWS)/corwen_bank.lef > $(TOP_VIEWS)/corwen_bank_top.lef.new
	@cmp -s $(TOP_VIEWS)/corwen_bank_top.lef.new $(TOP_VIEWS)/corwen_bank_top.lef && \
	    rm $(TOP_VIEWS)/corwen_bank_top.lef.new || \
	    mv $(TOP_VIEWS)/corwen_bank_top.lef.new $(TOP_VIEWS)/corwen_bank_top.lef
	@cat $(TOP_VIEWS)/SOURCE

top-floorplan: top-abstract
	$(TOP_ORFS) floorplan

top-place: top-abstract
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory top-report

# Placement and the clock tree run on four threads. The top's detailed
# route is the longest step of make signoff and runs after the partition's,
# on twelve threads (its first pass took over 100 minutes on four).
# Finishing runs on six. The detailed router's result depends on its thread
# count, so each stage is its own target, rebuilt on the threads it was
# built with.
top-grt top-route: NUM_CORES := 12
top-gds: NUM_CORES := 6

top-cts: top-abstract
	$(TOP_ORFS) cts

# Global route and its repair alone, to judge a run before detailed routing.
# Each repair round is a session of its own that replaces 5_1_grt.odb; the
# stamp keeps a later make from repairing the repaired database again.
TOP_GRT_ROUNDS := 1 2

top-grt: top-abstract
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	@if [ ! $(TOP_RESULTS)/5_1_grt_repair.done -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
	    for round in $(TOP_GRT_ROUNDS); do \
	        $(TOP_ORFS) GRT_REPAIR_ROUND=$$round RUN_SCRIPT=$(TOP_INPUTS)/flow/corwen_ca/global_route_repair.tcl \
	            RUN_LOG_NAME_STEM=5_1_grt_repair_$$round run || exit 1; \
	    done; \
	    touch $(TOP_RESULTS)/5_1_grt_repair.done; \
	fi

# The route stage ends with round 1 of the ECO (eco.tcl, in its fill step).
# Each later round is a session of its own (eco_round.tcl) that reads the
# round before's database, copied to 5_route_eco<N-1>.odb, and replaces
# 5_route.odb; the stamp keeps a later make from running them again on
# their own result. A third round takes what the second one's changes left.
TOP_ECO_ROUNDS := 2 3

# A round whose detailed route stops with DRT-1231, or ends with markers,
# names the pins (for a marker, one pin of its signal net) in
# eco_rN_access.txt and fails; it is run again, up to four times, as long as
# each failure adds pins to that list (eco_apply.tcl). R53's round 1 met a
# new pin on each of its first two tries.
TOP_ECO_TRIES := 1 2 3 4 5
TOP_ECO_LAST  := $(lastword $(TOP_ECO_TRIES))

top-route: top-grt
	@for try in $(TOP_ECO_TRIES); do \
	    before=$$(cat $(TOP_RESULTS)/eco_r1_access.txt 2>/dev/null | wc -l); \
	    $(TOP_ORFS) route && break; \
	    after=$$(cat $(TOP_RESULTS)/eco_r1_access.txt 2>/dev/null | wc -l); \
	    [ $$after -gt $$before ] && [ $$try -lt $(TOP_ECO_LAST) ] || exit 1; \
	    echo "top-route: round 1 of the ECO named $$((after - before)) pins without access or with markers; running it again"; \
	done
	@if [ ! $(TOP_RESULTS)/5_route_eco.done -nt $(TOP_RESULTS)/5_3_fillcell.odb ]; then \
	    for round in $(TOP_ECO_ROUNDS); do \
	        cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco$$((round - 1)).odb || exit 1; \
	        for try in $(TOP_ECO_TRIES); do \
	            before=$$(cat $(TOP_RESULTS)/eco_r$${round}_access.txt 2>/dev/null | wc -l); \
	            $(TOP_ORFS) ECO_ROUND=$$round RUN_SCRIPT=$(TOP_INPUTS)/flow/corwen_ca/eco_round.tcl \
	                RUN_LOG_NAME_STEM=5_4_eco_$$round run && break; \
	            after=$$(cat $(TOP_RESULTS)/eco_r$${round}_access.txt 2>/dev/null | wc -l); \
	            [ $$after -gt $$before ] && [ $$try -lt $(TOP_ECO_LAST) ] || exit 1; \
	            echo "top-route: round $$round of the ECO named $$((after - before)) pins without access or with markers; running it again"; \
	        done; \
	    done; \
	    touch $(TOP_RESULTS)/5_route_eco.done; \
	fi

top-gds: top-abstract
	$(TOP_ORFS) finish

# Hand-off views of the top, as for the partition, in mode func
TOP_HANDOFF ?= build/corwen_ca/views
TOP_SIGNOFF ?= build/signoff/full_ca

top-views: top-abstract
	@mkdir -p $(TOP_HANDOFF)/work
	@for corner in SS TT FF; do \
	    test -f $(TOP_SIGNOFF)/parasitics/$$corner.spef || \
	        { echo "top-views: no sign-off parasitics in $(TOP_SIGNOFF)"; exit 1; }; \
	done
	grep -v '^set_driving_cell' constraints/corwen_ca.sdc > $(TOP_HANDOFF)/work/corwen_ca_views.sdc
	@for corner in slow:SS typical:TT fast:FF; do \
	    $(TOP_ORFS) SIGNOFF_MODE=func TOP_VIEWS_DIR=$(CURDIR)/$(TOP_HANDOFF) \
	        TOP_VIEW_SDC=$(CURDIR)/$(TOP_HANDOFF)/work/corwen_ca_views.sdc \
	        TOP_VIEW_CORNER=$${corner%%:*} TOP_VIEW_SPEF=$(CURDIR)/$(TOP_SIGNOFF)/parasitics/$${corner##*:}.spef \
	        RUN_SCRIPT=$(CURDIR)/flow/corwen_ca/views.tcl RUN_LOG_NAME_STEM=views_$${corner%%:*} run || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/corwen_ca.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/corwen_ca.gds
	cp $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_HANDOFF)/corwen_ca_slow.spef
	cp $(TOP_SIGNOFF)/parasitics/TT.spef $(TOP_HANDOFF)/corwen_ca_typical.spef
	cp $(TOP_SIGNOFF)/parasitics/FF.spef $(TOP_HANDOFF)/corwen_ca_fast.spef
	cp constraints/corwen_ca.sdc $(TOP_HANDOFF)/corwen_ca.sdc
	@for mode in func shift capture; do \
	    $(TOP_ORFS) VIEW_MODE=$$mode VIEW_SDC_IN=$(CURDIR)/constraints/corwen_ca.sdc \
	        VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC_OUT=$(CURDIR)/$(TOP_HANDOFF)/corwen_ca_$$mode.sdc \
	        RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode run || exit 1; \
	done
	@for view in corwen_ca.lef corwen_ca_slow.lib corwen_ca_typical.lib corwen_ca_fast.lib \
	    corwen_ca_func.sdc corwen_ca_shift.sdc corwen_ca_capture.sdc; do \
	    test -s $(TOP_HANDOFF)/$$view || { echo "top-views: $$view was not written"; exit 1; }; \
	done

# Port register clock arrivals against the mean, as sign-off takes them, on
# a stage's database: PORT_SKEW_PARASITICS = signoff (a sign-off folder's
# SPEF), rcx (the flow's extraction) or placement. A diagnostic only.
PORT_SKEW_ODB         ?= 6_final.odb
PORT_SKEW_PARASITICS  ?= signoff

top-port-skew: top-abstract
	@mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) PORT_SKEW_ODB=$(PORT_SKEW_ODB) PORT_SKEW_PARASITICS=$(PORT_SKEW_PARASITICS) \
	    PORT_SKEW_SPEF_DIR=$(CURDIR)/$(TOP_SIGNOFF)/parasitics \
	    PORT_SKEW_OUT=$(TOP_REPORTS)/port_skew_$(basename $(PORT_SKEW_ODB))_$(PORT_SKEW_PARASITICS).txt \
	    RUN_SCRIPT=$(TOP_INPUTS)/flow/corwen_ca/port_skew_report.tcl RUN_LOG_NAME_STEM=port_skew run
	@head -8 $(TOP_REPORTS)/port_skew_$(basename $(PORT_SKEW_ODB))_$(PORT_SKEW_PARASITICS).txt

top-report: top-inputs
	@mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) TOP_REPORTS=$(TOP_REPORTS) RUN_SCRIPT=$(CURDIR)/flow/corwen_ca/report.tcl \
	    RUN_LOG_NAME_STEM=top_report run
	klayout -zz -rd placed=$(TOP_BUILD)/objects/3_place.def \
	    -rd lefs="$$(ls $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_VIEWS)/corwen_bank.lef)" \
	    -rd image=$(TOP_REPORTS)/corwen_ca_place.png -r flow/corwen_ca/layout_image.py
	@cat $(TOP_REPORTS)/timing.txt

# Picture of the routed top, from its final DEF
top-routed-image: top-inputs
	@mkdir -p $(TOP_REPORTS)
	@test -f $(TOP_RESULTS)/6_final.def || { echo "top-routed-image: no $(TOP_RESULTS)/6_final.def"; exit 1; }
	klayout -zz -rd routed=$(TOP_RESULTS)/6_final.def \
	    -rd lefs="$$(ls $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[LR]_1x_220121a.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(TOP_VIEWS)/corwen_bank.lef)" \
	    -rd image=$(TOP_REPORTS)/corwen_ca_routed.png -r flow/corwen_ca/routed_image.py

# Static drop of the top's grid with estimated currents; needs no netlist.
ir-estimate: top-abstract
	@mkdir -p $(TOP_REPORTS)
	$(TOP_ORFS) REPORTS_DIR=$(TOP_REPORTS) RUN_SCRIPT=$(CURDIR)/flow/corwen_ca/ir_estimate.tcl \
	    RUN_LOG_NAME_STEM=ir_estimate run

# ============================================================================
# Protocol models, function checks and continuous integration
# ============================================================================

SIGNOFF_J  ?= 8
SIGNOFF    := signoff run
CHECK_OUT  := build/signoff

.PHONY: model bench ci ci-function ci-bank-flow ci-top-early check-floorplan-cases test-clock-gen \
        ci-reset-xcheck

# Murphi models of the protocol and the bank pipeline (outside CI)
model:
	$(MAKE) -C model model

# RTL bench at both levels
bench:
	$(SIGNOFF) signoff/corwen_bank.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(CHECK_OUT)/bench_bank
	$(SIGNOFF) signoff/corwen_ca.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(CHECK_OUT)/bench_ca

# Bench, coverage and mutants at both levels
ci-function:
	$(SIGNOFF) signoff/corwen_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CHECK_OUT)/ci_bank
	$(SIGNOFF) signoff/corwen_ca.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out $(CHECK_OUT)/ci_ca

# The partition through global placement, its floorplan check and its constraints
ci-bank-flow: check-floorplan-bank check-floorplan-cases
	$(SIGNOFF) signoff/corwen_bank.toml --early $(BANK_BUILD)/results/3_place.odb --out $(CHECK_OUT)/early_bank

# Each bad input of the floorplan check must fail it
check-floorplan-cases: bank-place
	@if CHECK_ODB=$(BANK_CHECK_ODB) CHECK_CONFIG=tests/cases/corwen_bank_m7.mk \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl > build/check_m7.log 2>&1; then \
	    echo "floorplan check passed a config with M7"; exit 1; fi
	@openroad -exit -no_splash -threads $(NUM_CORES) tests/cases/corwen_bank_flipped_macro.tcl > build/flip.log 2>&1
	@if CHECK_ODB=build/bank_flow/flipped_macro.odb CHECK_CONFIG=$(BANK_CHECK_CONFIG) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl > build/check_flip.log 2>&1; then \
	    echo "floorplan check passed a flipped SRAM"; exit 1; fi
	@openroad -exit -no_splash -threads $(NUM_CORES) tests/cases/corwen_bank_moved_register.tcl > build/moved.log 2>&1
	@if CHECK_ODB=build/bank_flow/moved_register.odb CHECK_CONFIG=$(BANK_CHECK_CONFIG) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl > build/check_moved.log 2>&1; then \
	    echo "floorplan check passed a port register 30 um from its pin"; exit 1; fi
	@grep -q '^FAIL port-registers' build/check_moved.log || \
	    { echo "floorplan check failed the moved register for another reason"; exit 1; }
	@echo "floorplan check fails on all three bad inputs"

# The top's constraints on its synthesized netlist
ci-top-early: top-synth
	$(SIGNOFF) signoff/corwen_ca.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CHECK_OUT)/early_ca

# Four-state reset check of the RTL, and its bad input
ci-reset-xcheck:
	$(MAKE) --no-print-directory reset-xcheck
	$(MAKE) --no-print-directory reset-xcheck-bad

ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-function ci-bank-flow ci-top-early \
	    test-clock-gen ci-reset-xcheck regmap-bad

# Capture pulses and shift stagger of the clock generator, on the RTL and on
# two copies that must fail: one gives three capture pulses, the other keeps
# the shift order running until the synchronized scan_en falls
test-clock-gen:
	@mkdir -p build/clock_gen
	@sed 's/count_q == 2.d1/count_q == 2'"'"'d2/' rtl/corwen_clock_gen.sv > build/clock_gen/corwen_clock_gen_three_pulses.sv
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_clock_gen -Mdir build/clock_gen/good \
	    rtl/corwen_sync.sv rtl/corwen_clock_gen.sv tests/clock_gen/tb_clock_gen.sv > build/clock_gen/good.log 2>&1
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_clock_gen -Mdir build/clock_gen/bad \
	    rtl/corwen_sync.sv build/clock_gen/corwen_clock_gen_three_pulses.sv tests/clock_gen/tb_clock_gen.sv > build/clock_gen/bad.log 2>&1
	@sed 's/assign domain_enable = .*/assign domain_enable = enable_q;/' rtl/corwen_clock_gen.sv > build/clock_gen/corwen_clock_gen_late_stop.sv
	@! cmp -s rtl/corwen_clock_gen.sv build/clock_gen/corwen_clock_gen_late_stop.sv || { echo "test-clock-gen: late-stop copy equals the RTL"; exit 1; }
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_clock_gen -Mdir build/clock_gen/late \
	    rtl/corwen_sync.sv build/clock_gen/corwen_clock_gen_late_stop.sv tests/clock_gen/tb_clock_gen.sv > build/clock_gen/late.log 2>&1
	@build/clock_gen/good/Vtb_clock_gen | tee build/clock_gen/good.out | grep -q "CLOCK GEN PASS" || { cat build/clock_gen/good.out; exit 1; }
	@! build/clock_gen/bad/Vtb_clock_gen | grep -q "CLOCK GEN PASS" || { echo "clock generator check passed three capture pulses"; exit 1; }
	@! build/clock_gen/late/Vtb_clock_gen | tee build/clock_gen/late.out | grep -q "CLOCK GEN PASS" || { echo "clock generator check passed shift pulses after scan_en fell"; exit 1; }
	@echo "clock generator: no pulse between scan_en falling and capture, 2 capture pulses after 4 closed cycles, one-hot shift; a three-pulse copy and a copy that stops the shift order only on the synchronized scan_en fail"

# ============================================================================
# Project checks beyond sign-off
# ============================================================================

include tests/reset_xcheck/rules.mk
include flow/reports/rules.mk
include tests/gatelevel/rules.mk
include tests/regmap/rules.mk
include flow/ir/rules.mk

# ============================================================================
# Full sign-off
# ============================================================================

# Both levels from a clean checkout to GDS, the sign-off command on each, the
# hand-off views and the project's own checks. Hours long; outside CI.
.PHONY: signoff signoff-clear signoff-bank signoff-top signoff-scripts

# A sign-off FAIL or a failed script does not stop the run: each miss is
# written to $(SIGNOFF_MISSES), the rest still runs, and 'signoff' fails at the
# end if that file is not empty. Build steps still stop the run.
SIGNOFF_MISSES := $(CHECK_OUT)/make_signoff_misses.txt

signoff: signoff-clear signoff-bank signoff-top signoff-top-views signoff-scripts
	@if test -s $(SIGNOFF_MISSES); then \
	    echo "make signoff: misses:"; cat $(SIGNOFF_MISSES); exit 1; \
	else echo "make signoff: both levels SIGNOFF PASS and every script passed"; fi

# The build steps run one at a time, each on the threads its own target
# names. Once the top's sign-off has run, its views and the four groups of
# scripts below are independent and run side by side under 'make -j5
# signoff'; within a group the scripts run in turn (the gate-level ones
# share their netlist folders).
SIGNOFF_SUBMAKE = $(MAKE) -j1 --no-print-directory

signoff-clear:
	@mkdir -p $(CHECK_OUT) && rm -f $(SIGNOFF_MISSES)

signoff-bank: signoff-clear
	$(SIGNOFF_SUBMAKE) bank-place
	$(SIGNOFF_SUBMAKE) bank-cts
	$(SIGNOFF_SUBMAKE) bank-route
	$(SIGNOFF_SUBMAKE) bank-gds
	@mkdir -p $(CHECK_OUT)
	$(SIGNOFF) signoff/corwen_bank.toml -j $(SIGNOFF_J) --out $(BANK_SIGNOFF) || \
	    echo "corwen_bank: signoff run did not pass ($(BANK_SIGNOFF)/report.json)" >> $(SIGNOFF_MISSES)
	$(SIGNOFF_SUBMAKE) bank-views

# The top is built against the partition's own views, written above.
signoff-top: signoff-bank
	$(SIGNOFF_SUBMAKE) top-place TOP_BANK_RESULTS=$(BANK_VIEWS)
	$(SIGNOFF_SUBMAKE) top-cts TOP_BANK_RESULTS=$(BANK_VIEWS)
	$(SIGNOFF_SUBMAKE) top-route TOP_BANK_RESULTS=$(BANK_VIEWS)
	$(SIGNOFF_SUBMAKE) top-gds TOP_BANK_RESULTS=$(BANK_VIEWS)
	@mkdir -p $(CHECK_OUT)
	$(SIGNOFF) signoff/corwen_ca.toml -j $(SIGNOFF_J) --out $(TOP_SIGNOFF) || \
	    echo "corwen_ca: signoff run did not pass ($(TOP_SIGNOFF)/report.json)" >> $(SIGNOFF_MISSES)

signoff-top-views: signoff-top
	$(SIGNOFF_SUBMAKE) top-views TOP_BANK_RESULTS=$(BANK_VIEWS)

SIGNOFF_SCRIPTS_GATELEVEL := scan-flush-bank scan-flush-top scan-flush-bank-bad scan-flush-top-bad \
                             mbist-netlist mbist-netlist-bad capture-netlist-bad capture-netlist
SIGNOFF_SCRIPTS_TIMING    := flat-timing flat-timing-bad
SIGNOFF_SCRIPTS_IR        := ir ir-bad
SIGNOFF_SCRIPTS_OTHER     := stats-bank stats-top stats-bad \
                             clock-tree-bank clock-tree-top clock-tree-bad \
                             reset-xcheck reset-xcheck-netlist reset-xcheck-bad
SIGNOFF_SCRIPTS := $(SIGNOFF_SCRIPTS_OTHER) $(SIGNOFF_SCRIPTS_TIMING) $(SIGNOFF_SCRIPTS_GATELEVEL) \
                   $(SIGNOFF_SCRIPTS_IR)
SIGNOFF_SCRIPT_GROUPS := gatelevel timing ir other

.PHONY: signoff-top-views $(addprefix signoff-scripts-,$(SIGNOFF_SCRIPT_GROUPS))

signoff-scripts: $(addprefix signoff-scripts-,$(SIGNOFF_SCRIPT_GROUPS))

signoff-scripts-gatelevel signoff-scripts-timing signoff-scripts-ir signoff-scripts-other: \
signoff-scripts-%: signoff-top
	@mkdir -p $(CHECK_OUT)
	@for t in $(SIGNOFF_SCRIPTS_$(shell echo $* | tr a-z A-Z)); do \
	    echo "== make $$t"; \
	    $(SIGNOFF_SUBMAKE) $$t TOP_BANK_RESULTS=$(BANK_VIEWS) > $(CHECK_OUT)/script_$$t.log 2>&1 || \
	        echo "script $$t failed" >> $(SIGNOFF_MISSES); \
	    tail -n 5 $(CHECK_OUT)/script_$$t.log; \
	done
