# ============================================================================
# rules.mk : scan flush, capture and memory BIST on gate-level netlists
# ============================================================================

# Included by the Makefile after the bank and top settings. Every target
# writes its netlists afresh from the named databases, so a database that is
# missing fails the target.

GATELEVEL         := $(CURDIR)/build/gatelevel
GATELEVEL_THREADS := 2
GATELEVEL_CELLS   := $(GATELEVEL)/cells/asap7_cells.v
GATELEVEL_MODELS  := models/corwen_sram_fault_pkg.sv models/fakeram7_256x34.sv \
                     models/fakeregfile_64x64.sv models/fakeram7_64x256.sv

GATELEVEL_BANK_ODB     ?= $(BANK_BUILD)/results/6_final.odb
GATELEVEL_TOP_ODB      ?= $(TOP_RESULTS)/6_final.odb
GATELEVEL_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v

# The capture check's expected state comes from the synthesized database
# of the same run as each final one.
GATELEVEL_BANK_SYNTH_ODB ?= $(dir $(GATELEVEL_BANK_ODB))1_synth.odb
GATELEVEL_TOP_SYNTH_ODB  ?= $(dir $(GATELEVEL_TOP_ODB))1_synth.odb

# Netlist and traced chains of one database: $(call gatelevel_db,odb,folder,module)
gatelevel_db = @test -f $(1) || { echo "$@: no database $(1)"; exit 1; }; \
    mkdir -p $(2) && GATELEVEL_ODB=$(1) GATELEVEL_NETLIST=$(2)/$(3).v GATELEVEL_CHAINS=$(2)/chains.txt \
    GATELEVEL_CHAIN_ORDER=$(2)/chain_order.txt \
    openroad -exit -no_splash -threads $(GATELEVEL_THREADS) tests/gatelevel/scan_chains_db.tcl > $(2)/database.log 2>&1 \
    || { cat $(2)/database.log; exit 1; }

# Netlist alone of a synthesized database: $(call gatelevel_synth,odb,folder,module)
gatelevel_synth = @test -f $(1) || { echo "$@: no database $(1)"; exit 1; }; \
    mkdir -p $(2) && GATELEVEL_ODB=$(1) GATELEVEL_NETLIST=$(2)/$(3)_synth.v \
    openroad -exit -no_splash -threads $(GATELEVEL_THREADS) tests/gatelevel/scan_chains_db.tcl > $(2)/synth.log 2>&1 \
    || { cat $(2)/synth.log; exit 1; }

GATELEVEL_FLUSH = python3 tests/gatelevel/scan_flush.py --cells $(GATELEVEL_CELLS) \
    $(addprefix --model ,$(GATELEVEL_MODELS)) --threads $(GATELEVEL_THREADS)

GATELEVEL_MBIST = python3 tests/gatelevel/mbist_netlist.py --cells $(GATELEVEL_CELLS) \
    --threads $(GATELEVEL_THREADS)

GATELEVEL_CAPTURE = python3 tests/gatelevel/capture_netlist.py --cells $(GATELEVEL_CELLS) \
    $(addprefix --model ,$(GATELEVEL_MODELS)) --threads $(GATELEVEL_THREADS) \
    --reference $(GATELEVEL)/top/corwen_ca_synth.v --reference $(GATELEVEL)/bank/corwen_bank_synth.v \
    --order $(GATELEVEL)/top/chain_order.txt --block-order $(GATELEVEL)/bank/chain_order.txt

.PHONY: gatelevel-cells scan-flush-bank scan-flush-bank-bad scan-flush-top scan-flush-top-bad \
        capture-netlist capture-netlist-bad mbist-netlist mbist-netlist-bad

gatelevel-cells:
	@python3 tests/gatelevel/asap7_cells.py --out $(GATELEVEL_CELLS)

# ============================================================================
# Scan flush
# ============================================================================

# The partition shifts on its own clock pin, one shift a cycle.
scan-flush-bank: gatelevel-cells
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(GATELEVEL_FLUSH) --netlist $(GATELEVEL)/bank/corwen_bank.v --top corwen_bank \
	    --chains $(GATELEVEL)/bank/chains.txt --out $(GATELEVEL)/scan_flush_bank

# At the top the five domain clocks pulse in turn, so a shift takes five
# core cycles. Partition chains are counted through the partition's own trace.
scan-flush-top: gatelevel-cells
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(call gatelevel_db,$(GATELEVEL_TOP_ODB),$(GATELEVEL)/top,corwen_ca)
	$(GATELEVEL_FLUSH) --netlist $(GATELEVEL)/top/corwen_ca.v --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    --top corwen_ca --cycles-per-shift 5 --chains $(GATELEVEL)/top/chains.txt \
	    --block-chains $(GATELEVEL)/bank/chains.txt --out $(GATELEVEL)/scan_flush_top

# Chain 5 of the partition cut at its middle flop must fail, and only it
scan-flush-bank-bad: gatelevel-cells
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	python3 tests/cases/gatelevel_cut_chain.py --chain 5 --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    --out $(GATELEVEL)/bad/corwen_bank_cut.v
	@if $(GATELEVEL_FLUSH) --netlist $(GATELEVEL)/bad/corwen_bank_cut.v --top corwen_bank \
	    --chains $(GATELEVEL)/bank/chains.txt --out $(GATELEVEL)/scan_flush_bank_bad > $(GATELEVEL)/bad/flush_bank.out; then \
	    cat $(GATELEVEL)/bad/flush_bank.out; echo "scan flush passed a cut chain"; exit 1; fi
	@grep "^SCAN FLUSH FAIL chain" $(GATELEVEL)/bad/flush_bank.out
	@test "$$(grep -c '^SCAN FLUSH FAIL chain' $(GATELEVEL)/bad/flush_bank.out)" = 1 \
	    && grep -q "^SCAN FLUSH FAIL chain 5:" $(GATELEVEL)/bad/flush_bank.out \
	    || { cat $(GATELEVEL)/bad/flush_bank.out; echo "scan flush did not name chain 5 alone"; exit 1; }
	@echo "scan flush fails on the cut partition chain 5 and names it"

# At the top, the top's own chain 3 is cut as well as chain 5 of the
# partition, which is top chain 21, 37, 53 and 69. Exactly those must fail.
scan-flush-top-bad: gatelevel-cells
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(call gatelevel_db,$(GATELEVEL_TOP_ODB),$(GATELEVEL)/top,corwen_ca)
	python3 tests/cases/gatelevel_cut_chain.py --chain 5 --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    --out $(GATELEVEL)/bad/corwen_bank_cut.v
	python3 tests/cases/gatelevel_cut_chain.py --chain 3 --netlist $(GATELEVEL)/top/corwen_ca.v \
	    --out $(GATELEVEL)/bad/corwen_ca_cut.v
	@if $(GATELEVEL_FLUSH) --netlist $(GATELEVEL)/bad/corwen_ca_cut.v --netlist $(GATELEVEL)/bad/corwen_bank_cut.v \
	    --top corwen_ca --cycles-per-shift 5 --chains $(GATELEVEL)/top/chains.txt \
	    --block-chains $(GATELEVEL)/bank/chains.txt --out $(GATELEVEL)/scan_flush_top_bad > $(GATELEVEL)/bad/flush_top.out; then \
	    cat $(GATELEVEL)/bad/flush_top.out; echo "scan flush passed a cut chain"; exit 1; fi
	@grep "^SCAN FLUSH FAIL chain" $(GATELEVEL)/bad/flush_top.out
	@test "$$(grep -c '^SCAN FLUSH FAIL chain' $(GATELEVEL)/bad/flush_top.out)" = 5 \
	    || { cat $(GATELEVEL)/bad/flush_top.out; echo "scan flush failed other chains than the cut ones"; exit 1; }
	@for chain in 3 21 37 53 69; do \
	    grep -q "^SCAN FLUSH FAIL chain $$chain:" $(GATELEVEL)/bad/flush_top.out \
	        || { echo "scan flush did not name top chain $$chain"; exit 1; }; \
	done
	@echo "scan flush fails on the cut top chain 3 and partition chain 5, and names chains 3, 21, 37, 53 and 69"

# ============================================================================
# At-speed capture
# ============================================================================

# Four random loads through all 80 chains, each captured and unloaded
# while the next loads, with the five domain clocks made by the top's own
# clock generator
capture-netlist: gatelevel-cells
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(call gatelevel_db,$(GATELEVEL_TOP_ODB),$(GATELEVEL)/top,corwen_ca)
	$(call gatelevel_synth,$(GATELEVEL_BANK_SYNTH_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(call gatelevel_synth,$(GATELEVEL_TOP_SYNTH_ODB),$(GATELEVEL)/top,corwen_ca)
	$(GATELEVEL_CAPTURE) --netlist $(GATELEVEL)/top/corwen_ca.v --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    --out $(GATELEVEL)/capture

# A top copy whose u_bank2 gate passes only the first capture pulse must
# fail on u_bank2 alone. A partition copy with the D input of one match
# address flop inverted must fail on mismatches in all four partitions and
# nowhere else.
capture-netlist-bad: gatelevel-cells
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(call gatelevel_db,$(GATELEVEL_TOP_ODB),$(GATELEVEL)/top,corwen_ca)
	$(call gatelevel_synth,$(GATELEVEL_BANK_SYNTH_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(call gatelevel_synth,$(GATELEVEL_TOP_SYNTH_ODB),$(GATELEVEL)/top,corwen_ca)
	python3 tests/cases/gatelevel_capture_one_pulse.py --gate u_cg_bank2.u_icg \
	    --netlist $(GATELEVEL)/top/corwen_ca.v --out $(GATELEVEL)/bad/corwen_ca_one_pulse.v
	@if $(GATELEVEL_CAPTURE) --netlist $(GATELEVEL)/bad/corwen_ca_one_pulse.v --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    --out $(GATELEVEL)/capture_bad_pulse > $(GATELEVEL)/bad/capture_pulse.out; then \
	    cat $(GATELEVEL)/bad/capture_pulse.out; echo "capture passed a partition with one capture pulse"; exit 1; fi
	@grep "^CAPTURE NETLIST FAIL [a-z_0-9]*:" $(GATELEVEL)/bad/capture_pulse.out
	@grep -q "^CAPTURE NETLIST FAIL u_bank2: capture pulses 1, expected 2" $(GATELEVEL)/bad/capture_pulse.out \
	    && ! grep "^CAPTURE NETLIST FAIL [a-z_0-9]*:" $(GATELEVEL)/bad/capture_pulse.out | grep -qv "FAIL u_bank2:" \
	    || { cat $(GATELEVEL)/bad/capture_pulse.out; echo "capture did not name u_bank2 alone"; exit 1; }
	python3 tests/cases/gatelevel_invert_flop_d.py --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    --out $(GATELEVEL)/bad/corwen_bank_inverted.v
	@if $(GATELEVEL_CAPTURE) --netlist $(GATELEVEL)/top/corwen_ca.v --netlist $(GATELEVEL)/bad/corwen_bank_inverted.v \
	    --out $(GATELEVEL)/capture_bad_flop > $(GATELEVEL)/bad/capture_flop.out; then \
	    cat $(GATELEVEL)/bad/capture_flop.out; echo "capture passed an inverted flop input"; exit 1; fi
	@grep "^CAPTURE NETLIST FAIL [a-z_0-9]*:" $(GATELEVEL)/bad/capture_flop.out
	@test "$$(grep -c '^CAPTURE NETLIST FAIL [a-z_0-9]*:' $(GATELEVEL)/bad/capture_flop.out)" = 4 \
	    || { cat $(GATELEVEL)/bad/capture_flop.out; echo "capture failed other domains than the partitions"; exit 1; }
	@for bank in 0 1 2 3; do \
	    grep -q "^CAPTURE NETLIST FAIL u_bank$$bank: mismatches" $(GATELEVEL)/bad/capture_flop.out \
	        && grep -q "^  u_bank$$bank chain .* u_bank$$bank/match_addr_q\[270\]" $(GATELEVEL)/bad/capture_flop.out \
	        || { cat $(GATELEVEL)/bad/capture_flop.out; echo "capture did not name the flop in u_bank$$bank"; exit 1; }; \
	done
	@echo "capture fails on one capture pulse to u_bank2 and on an inverted flop input in every partition, and names them"

# ============================================================================
# Memory BIST
# ============================================================================

# The bench's MBIST run, started and read through the ring, with the top and
# partition netlists in place of the RTL
mbist-netlist: gatelevel-cells
	@test -f $(GATELEVEL_TOP_NETLIST) || { echo "$@: no top netlist $(GATELEVEL_TOP_NETLIST)"; exit 1; }
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	$(GATELEVEL_MBIST) --netlist $(GATELEVEL_TOP_NETLIST) --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    $(addprefix --model ,$(GATELEVEL_MODELS)) --out $(GATELEVEL)/mbist

# A stuck read bit in the buffer SRAM model, and bit 40 of the payload
# SRAM's write data tied low in the partition netlist, must each set the
# fail flag of STATUS. Neither shows in the traffic before BIST: SEC-DED
# corrects the one, and the function leaves payload bit 40 unused. The
# bench stops at that check, before it reads the per-macro fail registers.
mbist-netlist-bad: gatelevel-cells
	@test -f $(GATELEVEL_TOP_NETLIST) || { echo "$@: no top netlist $(GATELEVEL_TOP_NETLIST)"; exit 1; }
	$(call gatelevel_db,$(GATELEVEL_BANK_ODB),$(GATELEVEL)/bank,corwen_bank)
	python3 tests/cases/gatelevel_sram_stuck_bit.py --model models/fakeram7_64x256.sv --bit 200 --value 1 \
	    --out $(GATELEVEL)/bad/fakeram7_64x256.sv
	@if $(GATELEVEL_MBIST) --netlist $(GATELEVEL_TOP_NETLIST) --netlist $(GATELEVEL)/bank/corwen_bank.v \
	    $(addprefix --model ,$(filter-out models/fakeram7_64x256.sv,$(GATELEVEL_MODELS))) \
	    --model $(GATELEVEL)/bad/fakeram7_64x256.sv --out $(GATELEVEL)/mbist_bad_model > $(GATELEVEL)/bad/mbist_model.out; then \
	    cat $(GATELEVEL)/bad/mbist_model.out; echo "MBIST passed a stuck buffer SRAM bit"; exit 1; fi
	@grep -m 1 "STATUS after MBIST (0c) reads 0000000d" $(GATELEVEL)/bad/mbist_model.out \
	    || { cat $(GATELEVEL)/bad/mbist_model.out; echo "MBIST did not report the stuck bit"; exit 1; }
	python3 tests/cases/gatelevel_tie_sram_pin.py --instance u_payload.u_macro --pin wdata_in --bit 40 \
	    --netlist $(GATELEVEL)/bank/corwen_bank.v --out $(GATELEVEL)/bad/corwen_bank_tied.v
	@if $(GATELEVEL_MBIST) --netlist $(GATELEVEL_TOP_NETLIST) --netlist $(GATELEVEL)/bad/corwen_bank_tied.v \
	    $(addprefix --model ,$(GATELEVEL_MODELS)) --out $(GATELEVEL)/mbist_bad_netlist > $(GATELEVEL)/bad/mbist_netlist.out; then \
	    cat $(GATELEVEL)/bad/mbist_netlist.out; echo "MBIST passed a payload SRAM data bit tied low"; exit 1; fi
	@grep -m 1 "STATUS after MBIST (0c) reads 0000000d" $(GATELEVEL)/bad/mbist_netlist.out \
	    || { cat $(GATELEVEL)/bad/mbist_netlist.out; echo "MBIST did not report the tied payload bit"; exit 1; }
	@echo "MBIST fails on a stuck buffer SRAM read bit and on a tied payload SRAM write bit"
