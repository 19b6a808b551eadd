# ============================================================================
# rules.mk : design statistics and flat timing targets
# ============================================================================

REPORTS_BUILD   := build/reports
REPORTS_THREADS := 2

.PHONY: stats-bank stats-top stats-bad flat-timing flat-timing-bad

# ============================================================================
# SLVT share, utilization and scan chains
# ============================================================================

STATS_BANK_ODB ?= $(BANK_BUILD)/results/6_final.odb
STATS_TOP_ODB  ?= $(TOP_RESULTS)/6_final.odb

# Each figure is printed before the target fails on a miss.
stats-bank stats-top: stats-%:
	@mkdir -p $(REPORTS_BUILD)
	@LEVEL=$(if $(filter bank,$*),corwen_bank,corwen_ca) \
	    CHECK_ODB=$(if $(filter bank,$*),$(STATS_BANK_ODB),$(STATS_TOP_ODB)) \
	    openroad -exit -no_splash -threads $(REPORTS_THREADS) flow/reports/design_stats.tcl \
	    > $(REPORTS_BUILD)/stats_$*.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(REPORTS_BUILD)/stats_$*.log; exit $$status

# A placed bank with one chain cut, and one with 40% of its cells on SLVT.
# Each must fail on its own figure.
STATS_BAD_SOURCE ?= $(BANK_BUILD)/results/3_place.odb
STATS_BAD        := $(REPORTS_BUILD)/bad

stats-bad:
	@mkdir -p $(STATS_BAD)
	@for defect in open_chain slvt; do \
	    CASE_ODB=$(STATS_BAD_SOURCE) CASE_OUT=$(STATS_BAD)/$$defect.odb CASE_DEFECT=$$defect \
	        FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(REPORTS_THREADS) \
	        tests/cases/corwen_bank_stats_defects.tcl > $(STATS_BAD)/$$defect.case.log 2>&1 \
	        || { echo "stats-bad: can't write the $$defect case"; tail -5 $(STATS_BAD)/$$defect.case.log; exit 1; }; \
	    if LEVEL=corwen_bank CHECK_ODB=$(STATS_BAD)/$$defect.odb \
	        openroad -exit -no_splash -threads $(REPORTS_THREADS) flow/reports/design_stats.tcl \
	        > $(STATS_BAD)/$$defect.log 2>&1; then \
	        echo "stats-bad: design_stats.tcl passed the $$defect case"; exit 1; fi; \
	    case $$defect in open_chain) figure=scan-chains ;; slvt) figure=slvt-share ;; esac; \
	    grep -q "^FAIL $$figure " $(STATS_BAD)/$$defect.log \
	        || { echo "stats-bad: the $$defect case failed, but not on $$figure"; tail -12 $(STATS_BAD)/$$defect.log; exit 1; }; \
	    echo "$$defect: $$(grep '^FAIL' $(STATS_BAD)/$$defect.log | head -1)"; \
	done
	@echo "design_stats.tcl fails on both bad inputs"

# ============================================================================
# Flat timing
# ============================================================================

# The top linked flat over the partition's netlist, each partition copy
# annotated with the partition's own extraction
FLAT_TOP_RUN   ?= build/signoff/full_ca
FLAT_BANK_RUN  ?= $(BANK_SIGNOFF)
FLAT_BANKS     := u_bank0 u_bank1 u_bank2 u_bank3
FLAT_TOP       ?= corwen_ca
FLAT_SDC       ?= constraints/corwen_ca.sdc
FLAT_NETLISTS  ?= $(FLAT_TOP_RUN)/layout/final.v $(FLAT_BANK_RUN)/layout/final.v
FLAT_SPEF_SLOW ?= $(FLAT_TOP_RUN)/parasitics/SS.spef \
                  $(foreach bank,$(FLAT_BANKS),$(bank)=$(FLAT_BANK_RUN)/parasitics/SS.spef)
FLAT_SPEF_FAST ?= $(FLAT_TOP_RUN)/parasitics/FF.spef \
                  $(foreach bank,$(FLAT_BANKS),$(bank)=$(FLAT_BANK_RUN)/parasitics/FF.spef)
FLAT_OUT       ?= $(REPORTS_BUILD)/flat_timing

# Every mode is run at each corner, each in a session of its own, and
# reported before the target fails.
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.txt
	@failed=0; for mode in func shift capture; do for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(FLAT_TOP) FLAT_SDC=$(FLAT_SDC) \
	        FLAT_NETLISTS="$(strip $(FLAT_NETLISTS))" \
	        FLAT_SPEF_SLOW="$(strip $(FLAT_SPEF_SLOW))" FLAT_SPEF_FAST="$(strip $(FLAT_SPEF_FAST))" \
	        FLAT_REPORT=$(FLAT_OUT)/$${mode}_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	        sta -no_splash -exit -threads $(REPORTS_THREADS) flow/reports/flat_timing.tcl \
	        > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(FLAT TIMING|annotation|unclocked|[a-z]+ +(setup|hold) )' $(FLAT_OUT)/$${mode}_$$corner.log \
	        || tail -5 $(FLAT_OUT)/$${mode}_$$corner.log; \
	done; done; \
	for mode in func shift capture; do for corner in slow fast; do \
	    cat $(FLAT_OUT)/$${mode}_$$corner.txt 2>/dev/null || echo "$$mode $$corner: no report"; \
	done; done > $(FLAT_OUT)/flat_timing.txt; \
	exit $$failed

# The partition alone under a clock that no path can meet, which must fail
# with failing endpoints counted rather than an error, and the partition
# with a SPEF cut after its first net, which must fail on the drivers left
# without parasitics
FLAT_BAD_NETLIST ?= $(BANK_BUILD)/results/6_final.v
FLAT_BAD_SPEF    ?= $(BANK_BUILD)/results/6_final.spef
FLAT_BAD         := $(REPORTS_BUILD)/flat_bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@if SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_TOP=corwen_bank FLAT_SDC=tests/cases/corwen_bank_late_clock.sdc \
	    FLAT_NETLISTS=$(FLAT_BAD_NETLIST) FLAT_SPEF_SLOW=none FLAT_SPEF_FAST=none \
	    FLAT_REPORT=$(FLAT_BAD)/func.txt FLOW_HOME=$(FLOW_HOME) \
	    sta -no_splash -exit -threads $(REPORTS_THREADS) flow/reports/flat_timing.tcl \
	    > $(FLAT_BAD)/func.log 2>&1; then \
	    echo "flat-timing-bad: flat_timing.tcl passed a 1.5 ns setup uncertainty"; exit 1; fi
	@grep -q '^func    setup  slow  FAIL' $(FLAT_BAD)/func.log \
	    || { echo "flat-timing-bad: no failing setup count"; tail -5 $(FLAT_BAD)/func.log; exit 1; }
	@grep '^func    setup' $(FLAT_BAD)/func.log
	@echo "flat_timing.tcl fails on the late clock"
	@awk '{ print } /^\*END/ { found = 1; exit } END { exit !found }' $(FLAT_BAD_SPEF) > $(FLAT_BAD)/first_net.spef \
	    || { echo "flat-timing-bad: no net in $(FLAT_BAD_SPEF)"; exit 1; }
	@if SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_TOP=corwen_bank FLAT_SDC=constraints/corwen_bank.sdc \
	    FLAT_NETLISTS=$(FLAT_BAD_NETLIST) \
	    FLAT_SPEF_SLOW=$(FLAT_BAD)/first_net.spef FLAT_SPEF_FAST=$(FLAT_BAD)/first_net.spef \
	    FLAT_REPORT=$(FLAT_BAD)/first_net.txt FLOW_HOME=$(FLOW_HOME) \
	    sta -no_splash -exit -threads $(REPORTS_THREADS) flow/reports/flat_timing.tcl \
	    > $(FLAT_BAD)/first_net.log 2>&1; then \
	    echo "flat-timing-bad: flat_timing.tcl passed a SPEF of one net"; exit 1; fi
	@grep -q '^FLAT TIMING ERROR: [0-9]* drivers with a wire have no parasitics at the slow corner' $(FLAT_BAD)/first_net.log \
	    || { echo "flat-timing-bad: no count of unannotated drivers"; tail -5 $(FLAT_BAD)/first_net.log; exit 1; }
	@grep '^annotation' $(FLAT_BAD)/first_net.log
	@echo "flat_timing.tcl fails on a SPEF of one net"

# ============================================================================
# Clock tree insertion delay and skew
# ============================================================================

# Each corner in a session of its own. The database and parasitics default
# to the final layout and the sign-off extraction.
CLOCK_BANK_ODB  ?= $(BANK_BUILD)/results/6_final.odb
CLOCK_TOP_ODB   ?= $(TOP_RESULTS)/6_final.odb
CLOCK_BANK_SPEF ?= $(BANK_SIGNOFF)/parasitics
CLOCK_TOP_SPEF  ?= build/signoff/full_ca/parasitics

.PHONY: clock-tree-bank clock-tree-top clock-tree-bad

CLOCK_BANK_SDC ?= constraints/corwen_bank.sdc

clock-tree-bank:
	@mkdir -p $(REPORTS_BUILD)
	@for corner in slow:SS fast:FF; do \
	    spef=$(CLOCK_BANK_SPEF)/$${corner##*:}.spef; test -f $$spef || spef=""; \
	    $(BANK_ORFS) CLOCK_ODB=$(abspath $(CLOCK_BANK_ODB)) CLOCK_SDC=$(abspath $(CLOCK_BANK_SDC)) \
	        CLOCK_CORNER=$${corner%%:*} CLOCK_SPEF=$$( [ -n "$$spef" ] && readlink -f $$spef ) \
	        RUN_SCRIPT=$(CURDIR)/flow/reports/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$${corner%%:*} run \
	        > $(REPORTS_BUILD)/clock_tree_bank_$${corner%%:*}.log 2>&1 || { tail -5 $(REPORTS_BUILD)/clock_tree_bank_$${corner%%:*}.log; exit 1; }; \
	    sed -n '/^Clock tree of/,$$p' $(REPORTS_BUILD)/clock_tree_bank_$${corner%%:*}.log | grep -v '^\[' ; \
	done

clock-tree-top: top-inputs
	@mkdir -p $(REPORTS_BUILD)
	@for corner in slow:SS fast:FF; do \
	    spef=$(CLOCK_TOP_SPEF)/$${corner##*:}.spef; test -f $$spef || spef=""; \
	    $(TOP_ORFS) CLOCK_ODB=$(abspath $(CLOCK_TOP_ODB)) CLOCK_SDC=$(CURDIR)/constraints/corwen_ca.sdc \
	        CLOCK_CORNER=$${corner%%:*} CLOCK_SPEF=$$( [ -n "$$spef" ] && readlink -f $$spef ) \
	        RUN_SCRIPT=$(CURDIR)/flow/reports/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$${corner%%:*} run \
	        > $(REPORTS_BUILD)/clock_tree_top_$${corner%%:*}.log 2>&1 || { tail -5 $(REPORTS_BUILD)/clock_tree_top_$${corner%%:*}.log; exit 1; }; \
	    sed -n '/^Clock tree of/,$$p' $(REPORTS_BUILD)/clock_tree_top_$${corner%%:*}.log | grep -v '^\[' ; \
	done

# Constraints with no clock must fail the report
clock-tree-bad:
	@if $(MAKE) --no-print-directory clock-tree-bank CLOCK_BANK_SDC=tests/cases/corwen_bank_no_clock.sdc \
	    CLOCK_BANK_ODB=$(CLOCK_BANK_ODB) > $(REPORTS_BUILD)/clock_tree_bad.log 2>&1; then \
	    echo "clock-tree-bad: the report passed constraints with no clock"; exit 1; fi
	@grep -q "CLOCK ERROR: no register reached by a clock" $(REPORTS_BUILD)/clock_tree_bad.log || \
	    { echo "clock-tree-bad: failed, but not for the missing clock"; tail -5 $(REPORTS_BUILD)/clock_tree_bad.log; exit 1; }
	@echo "clock_tree.tcl fails on constraints with no clock"
