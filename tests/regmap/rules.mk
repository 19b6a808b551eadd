# ============================================================================
# rules.mk : register map run on a copy with a wrong reset value
# ============================================================================

# Included by the Makefile after the gate-level rules, whose cell models the
# bench needs for the clock gate and clock mux cells of the RTL.

REGMAP_BUILD   := build/regmap
REGMAP_TIMEOUT := 300
REGMAP_THREADS := 3
REGMAP_MODELS  := models/corwen_sram_fault_pkg.sv models/fakeram7_256x34.sv \
                  models/fakeram7_64x256.sv models/fakeregfile_64x64.sv

REGMAP_RTL   = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REGMAP_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

REGMAP_BAD_REGFILE := $(REGMAP_BUILD)/bad/corwen_regfile.sv

.PHONY: regmap-bad

# A copy of the register file whose AGENT_ID resets to 1 must fail the
# register map run on that field at power-on. Only that outcome passes here.
regmap-bad: gatelevel-cells
	@mkdir -p "$$(readlink -m $(REGMAP_BUILD)/bad)"
	tests/cases/corwen_regfile_agent_id_reset.sh $(REGMAP_BAD_REGFILE)
	@test -n "$(strip $(REGMAP_RTL))" -a -n "$(strip $(REGMAP_BENCH))" || { echo "$@: no design or bench files"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(REGMAP_THREADS) \
	    --top-module corwen_tb -Mdir $(REGMAP_BUILD)/bad/obj -o bench $(GATELEVEL_CELLS) $(REGMAP_MODELS) \
	    $(patsubst rtl/corwen_regfile.sv,$(REGMAP_BAD_REGFILE),$(REGMAP_RTL)) $(REGMAP_BENCH) \
	    > $(REGMAP_BUILD)/bad/build.log 2>&1 || { tail -30 $(REGMAP_BUILD)/bad/build.log; exit 1; }
	@timeout $(REGMAP_TIMEOUT) $(REGMAP_BUILD)/bad/obj/bench +test=regmap +period_ns=1.0 > $(REGMAP_BUILD)/bad/run.log 2>&1; \
	    status=$$?; grep '^BENCH' $(REGMAP_BUILD)/bad/run.log; \
	    test $$status -eq 0 && ! grep -q '^BENCH PASS' $(REGMAP_BUILD)/bad/run.log && \
	        grep -q '^BENCH FAIL: .* at power-on: AGENT_ID.agent \[6:0\] (04) reads 1, expected 0$$' $(REGMAP_BUILD)/bad/run.log || \
	    { echo "$@: the run did not fail on the reset value of AGENT_ID, exit status $$status"; exit 1; }
	@echo "$@: the register map run fails on the copy whose AGENT_ID resets to 1"
