# ============================================================================
# rules.mk : four-state reset check of the top
# ============================================================================

XCHECK_BUILD    := build/reset_xcheck
XCHECK_TIMEOUT  := 900
XCHECK_IVERILOG ?= iverilog
XCHECK_VVP      ?= vvp

XCHECK_BENCH := tests/reset_xcheck/tb_reset_xcheck.sv \
                tests/reset_xcheck/models/fakeram7_256x34.sv \
                tests/reset_xcheck/models/fakeram7_64x256.sv \
                tests/reset_xcheck/models/fakeregfile_64x64.sv

XCHECK_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

XCHECK_TOP_NETLIST  ?= build/corwen_ca/results/1_2_yosys.v
XCHECK_BANK_NETLIST ?= build/corwen_bank/results/1_2_yosys.v

.PHONY: reset-xcheck reset-xcheck-netlist reset-xcheck-bad

# Compile the bench with the design files $(2) and the cell libraries $(3)
# into the run folder $(1)
define xcheck_compile
	@mkdir -p "$$(readlink -m $(1))"
	@$(XCHECK_IVERILOG) -V 2>&1 | awk 'NR == 1 { split($$4, version, "."); exit !(version[1] >= 13) }' || \
	    { echo "$@: $(XCHECK_IVERILOG) is not Icarus Verilog 13 or later"; exit 1; }
	@test -n "$(strip $(2))" || { echo "$@: no design files"; exit 1; }
	@test $(words $(3)) -ge 5 || { echo "$@: ASAP7 cell models not found under $(FLOW_HOME)"; exit 1; }
	$(XCHECK_IVERILOG) -g2012 -s tb_reset_xcheck -o $(1)/sim.vvp $(XCHECK_BENCH) $(2) \
	    $(addprefix -l ,$(3)) > $(1)/compile.log 2>&1 || { cat $(1)/compile.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

reset-xcheck:
	$(call xcheck_compile,$(XCHECK_BUILD)/rtl,$(XCHECK_RTL),$(XCHECK_CELLS))
	@timeout $(XCHECK_TIMEOUT) $(XCHECK_VVP) -n $(XCHECK_BUILD)/rtl/sim.vvp > $(XCHECK_BUILD)/rtl/sim.log 2>&1; \
	    status=$$?; cat $(XCHECK_BUILD)/rtl/sim.log; \
	    test $$status -eq 0 && grep -q '^RESET XCHECK PASS$$' $(XCHECK_BUILD)/rtl/sim.log || \
	    { echo "$@: RTL run failed, exit status $$status"; exit 1; }

# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------

# The kit has Verilog models of its RVT cells only. The LVT and SLVT models
# are copies with the module names changed, made in the build folder, and the
# primitives are left out of them because the RVT files define them already.
XCHECK_VT_CELLS = $(foreach vt,LVT SLVT,$(patsubst %,$(XCHECK_BUILD)/cells/%,$(subst _RVT_,_$(vt)_,$(notdir $(XCHECK_CELLS)))))

reset-xcheck-netlist:
	@for netlist in $(XCHECK_TOP_NETLIST) $(XCHECK_BANK_NETLIST); do \
	    test -s $$netlist || { echo "$@: $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p "$$(readlink -m $(XCHECK_BUILD)/cells)"
	@for library in $(XCHECK_CELLS); do \
	    for vt in L SL; do \
	        awk -v vt=$$vt '/^primitive/ { skip = 1 } \
	            !skip { if ($$1 == "module") sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print } \
	            /^endprimitive/ { skip = 0 }' $$library \
	            > $(XCHECK_BUILD)/cells/$$(basename $$library | sed "s/_RVT_/_$${vt}VT_/"); \
	    done; \
	done
	$(call xcheck_compile,$(XCHECK_BUILD)/netlist,$(XCHECK_TOP_NETLIST) $(XCHECK_BANK_NETLIST),$(XCHECK_CELLS) $(XCHECK_VT_CELLS))
	@timeout $(XCHECK_TIMEOUT) $(XCHECK_VVP) -n $(XCHECK_BUILD)/netlist/sim.vvp > $(XCHECK_BUILD)/netlist/sim.log 2>&1; \
	    status=$$?; cat $(XCHECK_BUILD)/netlist/sim.log; \
	    test $$status -eq 0 && grep -q '^RESET XCHECK PASS$$' $(XCHECK_BUILD)/netlist/sim.log || \
	    { echo "$@: netlist run failed, exit status $$status"; exit 1; }

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A copy of the forward buffer without the reset of its credit counter must
# fail the check with net_din_credit unknown. Only that outcome passes here.
XCHECK_BAD_BUFFER := $(XCHECK_BUILD)/bad/corwen_fwd_buffer.sv

reset-xcheck-bad:
	@mkdir -p "$$(readlink -m $(XCHECK_BUILD)/bad)"
	tests/cases/corwen_fwd_buffer_no_credit_reset.sh $(XCHECK_BAD_BUFFER)
	$(call xcheck_compile,$(XCHECK_BUILD)/bad,$(patsubst rtl/corwen_fwd_buffer.sv,$(XCHECK_BAD_BUFFER),$(XCHECK_RTL)),$(XCHECK_CELLS))
	@timeout $(XCHECK_TIMEOUT) $(XCHECK_VVP) -n $(XCHECK_BUILD)/bad/sim.vvp > $(XCHECK_BUILD)/bad/sim.log 2>&1; \
	    status=$$?; cat $(XCHECK_BUILD)/bad/sim.log; \
	    test $$status -eq 1 && grep -q '^RESET XCHECK FAIL' $(XCHECK_BUILD)/bad/sim.log && \
	        grep -q '^X net_din_credit ' $(XCHECK_BUILD)/bad/sim.log || \
	    { echo "$@: the check did not fail on net_din_credit, exit status $$status"; exit 1; }
	@echo "$@: the check fails on the buffer without its credit counter reset"
