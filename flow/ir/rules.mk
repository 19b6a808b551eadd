# ============================================================================
# rules.mk : static IR drop of both levels in both workloads
# ============================================================================

IR_BUILD   := $(CURDIR)/build/ir
IR_THREADS := 2
IR_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
IR_LIBS    := $(foreach family,AO INVBUF OA SIMPLE SEQ, \
                $(foreach vt,L R SL,$(wildcard $(IR_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)VT_TT_*.lib*)))
IR_MODELS  := models/corwen_sram_fault_pkg.sv $(filter-out models/corwen_sram_fault_pkg.sv,$(wildcard models/*.sv))

# Each level's routed database once it exists, else its clock tree
# database, else (at the top) its placed one
IR_BANK_ODB ?= $(firstword $(wildcard $(BANK_BUILD)/results/6_final.odb $(BANK_BUILD)/results/4_cts.odb))
IR_TOP_ODB  ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/4_cts.odb \
                                      $(TOP_RESULTS)/3_place.odb))

# Parasitics: a SPEF when given, else extracted from a routed database or
# estimated from a placed one
IR_BANK_SPEF ?= $(if $(findstring 6_final,$(IR_BANK_ODB)),$(wildcard $(BANK_BUILD)/results/6_final.spef))
IR_TOP_SPEF  ?= $(if $(findstring 6_final,$(IR_TOP_ODB)),$(wildcard $(TOP_RESULTS)/6_final.spef))

IR_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIBS="$(IR_LIBS)" \
              openroad -exit -no_splash -threads $(IR_THREADS)

.PHONY: ir-bank-storm ir-bank-shift ir-top-storm ir-top-shift ir-bad ir ir-always

ir: ir-bank-storm ir-bank-shift ir-top-storm ir-top-shift

# ----------------------------------------------------------------------------
# Cell models and netlists
# ----------------------------------------------------------------------------

$(IR_BUILD)/cells/cells.v: flow/ir/cell_models.py
	python3 flow/ir/cell_models.py --out $@ $(IR_LIBS)

# Each level's database is copied with its netlist, so that the simulation
# and the analysis read the same one while the flow writes a newer one. The
# netlist file is replaced only when its text changes, since a new placement
# of the same netlist needs no new simulation.
define ir_netlist
$(IR_BUILD)/$(1)/source.txt: ir-always
	@mkdir -p $$(@D)
	@echo $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(IR_BUILD)/$(1)/netlist.v: $(2) $(3) $(IR_BUILD)/$(1)/source.txt flow/ir/write_netlist.tcl
	@test -n "$(2)" || { echo "ir: no $(1) database to analyse"; exit 1; }
	cp -p $(2) $$(@D)/design.odb
	$(if $(3),cp -p $(3) $$(@D)/design.spef,rm -f $$(@D)/design.spef)
	ODB=$$(@D)/design.odb NETLIST=$$@.new $(IR_OPENROAD) flow/ir/write_netlist.tcl > $$(@D)/netlist.log 2>&1 \
	    || { cat $$(@D)/netlist.log; exit 1; }
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(eval $(call ir_netlist,bank,$(IR_BANK_ODB),$(IR_BANK_SPEF)))
$(eval $(call ir_netlist,top,$(IR_TOP_ODB),$(IR_TOP_SPEF)))

# The analysis of a level's copied database
IR_RUN_bank = ODB=$(IR_BUILD)/bank/design.odb SOURCE_ODB=$$(cat $(IR_BUILD)/bank/source.txt) \
              SPEF=$$(ls $(IR_BUILD)/bank/design.spef 2>/dev/null) SDC=constraints/corwen_bank.sdc LEVEL=bank
IR_RUN_top  = ODB=$(IR_BUILD)/top/design.odb SOURCE_ODB=$$(cat $(IR_BUILD)/top/source.txt) \
              SPEF=$$(ls $(IR_BUILD)/top/design.spef 2>/dev/null) SDC=constraints/corwen_ca.sdc LEVEL=top

# ----------------------------------------------------------------------------
# Gate-level bench
# ----------------------------------------------------------------------------

# The partition level runs the top's RTL around four copies of the bank
# netlist; the top level runs both netlists.
IR_VERILATOR = verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
               --timescale 1ns/1ps --top-module ir_bench -j $(IR_THREADS) flow/ir/trace.vlt

$(IR_BUILD)/bank/sim/Vir_bench: $(IR_BUILD)/bank/netlist.v $(IR_BUILD)/cells/cells.v flow/ir/ir_bench.sv \
                                flow/ir/trace.vlt $(IR_MODELS)
	$(IR_VERILATOR) -Mdir $(@D) $(IR_MODELS) \
	    $$(python3 flow/ir/activity.py sources --design design.json --netlist $<) \
	    $< $(IR_BUILD)/cells/cells.v flow/ir/ir_bench.sv > $(IR_BUILD)/bank/verilator.log 2>&1 \
	    || { tail -30 $(IR_BUILD)/bank/verilator.log; exit 1; }

$(IR_BUILD)/top/sim/Vir_bench: $(IR_BUILD)/top/netlist.v $(IR_BUILD)/bank/netlist.v $(IR_BUILD)/cells/cells.v \
                               flow/ir/ir_bench.sv flow/ir/trace.vlt $(IR_MODELS)
	$(IR_VERILATOR) -Mdir $(@D) $(IR_MODELS) \
	    $$(python3 flow/ir/activity.py sources --design design.json --netlist $< --netlist $(IR_BUILD)/bank/netlist.v) \
	    $< $(IR_BUILD)/bank/netlist.v $(IR_BUILD)/cells/cells.v flow/ir/ir_bench.sv \
	    > $(IR_BUILD)/top/verilator.log 2>&1 || { tail -30 $(IR_BUILD)/top/verilator.log; exit 1; }

# A first run finds the workload's window, and a second dumps from its start.
# Both must pass the bench. The dump is removed once its window is counted.
IR_CELLS_bank = --netlist $(IR_BUILD)/bank/netlist.v=u_bank0,u_bank1,u_bank2,u_bank3
IR_CELLS_top  = --netlist $(IR_BUILD)/top/netlist.v=. $(IR_CELLS_bank)

define ir_activity
$(IR_BUILD)/$(1)/$(2).saif: $(IR_BUILD)/$(1)/sim/Vir_bench flow/ir/activity.py
	rm -f $(IR_BUILD)/$(1)/$(2).vcd
	$$< +test=$(2) +period_ns=1.0 > $(IR_BUILD)/$(1)/$(2)_window.log 2>&1 || true
	python3 flow/ir/activity.py window --log $(IR_BUILD)/$(1)/$(2)_window.log --workload $(2) \
	    > $(IR_BUILD)/$(1)/$(2)_window.txt
	$$< +test=$(2) +period_ns=1.0 +ir_from_ns=$$$$(cut -d' ' -f1 $(IR_BUILD)/$(1)/$(2)_window.txt) \
	    +ir_vcd=$(IR_BUILD)/$(1)/$(2).vcd > $(IR_BUILD)/$(1)/$(2)_bench.log 2>&1 || true
	python3 flow/ir/activity.py saif --vcd $(IR_BUILD)/$(1)/$(2).vcd --log $(IR_BUILD)/$(1)/$(2)_bench.log \
	    --workload $(2) --root ir_bench.corwen_tb.dut $(IR_CELLS_$(1)) --out $$@
	rm -f $(IR_BUILD)/$(1)/$(2).vcd
endef
$(foreach level,bank top,$(foreach workload,storm shift,$(eval $(call ir_activity,$(level),$(workload)))))

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# The partition is judged in bank 0, which takes every storm request.
ir-bank-storm ir-bank-shift: ir-bank-%: $(IR_BUILD)/bank/%.saif
	$(IR_RUN_bank) WORKLOAD=$* ACTIVITY=$< SCOPE=ir_bench/corwen_tb/dut/u_bank0 REPORT=$(IR_BUILD)/bank/$*.txt \
	    $(IR_OPENROAD) flow/ir/static_ir.tcl > $(IR_BUILD)/bank/$*.log 2>&1; \
	    status=$$?; cat $(IR_BUILD)/bank/$*.log; exit $$status

# Each partition copy's current, drawn where its cells stand, for the top
IR_BANKS := u_bank0 u_bank1 u_bank2 u_bank3

define ir_bank_map
$(IR_BUILD)/top/$(1)_$(2).map: $(IR_BUILD)/top/$(2).saif $(IR_BUILD)/bank/design.odb flow/ir/static_ir.tcl
	$$(IR_RUN_bank) WORKLOAD=$(2) ACTIVITY=$$< SCOPE=ir_bench/corwen_tb/dut/$(1) CURRENT_MAP=$$@ \
	    $(IR_OPENROAD) flow/ir/static_ir.tcl > $(IR_BUILD)/top/$(1)_$(2).log 2>&1 \
	    || { tail -20 $(IR_BUILD)/top/$(1)_$(2).log; exit 1; }
endef
$(foreach bank,$(IR_BANKS),$(foreach workload,storm shift,$(eval $(call ir_bank_map,$(bank),$(workload)))))

ir-top-storm ir-top-shift: ir-top-%: $(IR_BUILD)/top/%.saif $(foreach bank,$(IR_BANKS),$(IR_BUILD)/top/$(bank)_%.map)
	$(IR_RUN_top) WORKLOAD=$* ACTIVITY=$< SCOPE=ir_bench/corwen_tb/dut \
	    BANK_MAPS="$(foreach bank,$(IR_BANKS),$(bank)=$(IR_BUILD)/top/$(bank)_$*.map)" \
	    REPORT=$(IR_BUILD)/top/$*.txt $(IR_OPENROAD) flow/ir/static_ir.tcl > $(IR_BUILD)/top/$*.log 2>&1; \
	    status=$$?; cat $(IR_BUILD)/top/$*.log; exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The partition's check must fail, by its verdict and not by an error, on its
# grid with five M6 supply pins in six removed.
ir-bad: $(IR_BUILD)/bank/storm.saif
	@mkdir -p $(IR_BUILD)/cases
	@rm -f $(IR_BUILD)/cases/thin_grid.txt
	ODB=$(IR_BUILD)/bank/design.odb THIN_ODB=$(IR_BUILD)/cases/thin_grid.odb \
	    $(IR_OPENROAD) tests/cases/corwen_bank_thin_grid.tcl > $(IR_BUILD)/cases/thin_grid.log 2>&1 \
	    || { tail -20 $(IR_BUILD)/cases/thin_grid.log; exit 1; }
	@if $(IR_RUN_bank) ODB=$(IR_BUILD)/cases/thin_grid.odb SOURCE_ODB=tests/cases/corwen_bank_thin_grid.tcl \
	    WORKLOAD=storm ACTIVITY=$< SCOPE=ir_bench/corwen_tb/dut/u_bank0 REPORT=$(IR_BUILD)/cases/thin_grid.txt \
	    $(IR_OPENROAD) flow/ir/static_ir.tcl > $(IR_BUILD)/cases/thin_grid_ir.log 2>&1; then \
	    echo "ir-bad: the partition check passed the thin grid"; exit 1; fi
	@grep -q "^IR FAIL" $(IR_BUILD)/cases/thin_grid.txt 2>/dev/null || \
	    { echo "ir-bad: the thin grid stopped the check before its verdict"; tail -5 $(IR_BUILD)/cases/thin_grid_ir.log; exit 1; }
	@grep -E "^  (VDD|VSS) " $(IR_BUILD)/cases/thin_grid.txt
	@echo "ir-bad: the partition check fails on the thin grid"
