# Unit tests of rtl/readout under Verilator
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rot/unit
RTL := $(ROOT)/rtl/readout
SOURCES := $(ROOT)/rtl/pkg/ztrig_pkg.sv $(ROOT)/rtl/common/tmr_vote.sv $(ROOT)/rtl/common/tmr_copy.sv \
	$(ROOT)/rtl/common/tmr_load_register.sv $(ROOT)/rtl/common/kept_register.sv \
	$(RTL)/readout_pkg.sv $(RTL)/readout_bank.sv $(RTL)/readout_part_writer.sv \
	$(RTL)/readout_sweep.sv $(RTL)/readout_history.sv $(RTL)/readout_buffer.sv \
	$(RTL)/readout_queue.sv $(RTL)/readout_copy.sv $(RTL)/readout_sender.sv $(RTL)/readout.sv
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 --assert --timescale 1ns/1ps
TOP_TESTS := newest oldest alias burst overlap absent rate reset history_upset
SWEEP_TESTS := repair_once uncorrectable history_write_race history_sweep_skip history_readout_clash

.PHONY: all lint test mutants ooc count $(TOP_TESTS) $(SWEEP_TESTS)

all: lint test

lint:
	verilator --lint-only -Wall --top-module readout lint.vlt $(SOURCES)

test: $(TOP_TESTS) $(SWEEP_TESTS)

$(TOP_TESTS): $(BUILD)/tb_readout/simulation
	$< +test=$@ | tee $(BUILD)/$@.log; grep -q '^PASS' $(BUILD)/$@.log

$(SWEEP_TESTS): $(BUILD)/tb_sweep/simulation
	$< +test=$@ | tee $(BUILD)/$@.log; grep -q '^PASS' $(BUILD)/$@.log

$(BUILD)/%/simulation: %.sv $(SOURCES)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module $* -o simulation \
		$(SOURCES) $*.sv

# Each planted fault goes into a copy of the RTL and must fail its test.
mutants:
	@grep -v '^#' mutants.txt | { index=0; status=0; \
	while read -r test file expression; do \
		index=$$((index + 1)); copy=$(BUILD)/mutant$$index; \
		rm -rf $$copy; mkdir -p $$copy; cp $(RTL)/*.sv $$copy/; \
		sed -i "$$expression" $$copy/$$file; \
		if cmp -s $(RTL)/$$file $$copy/$$file; then \
			echo "mutant $$index not applied: $$file $$expression"; status=1; continue; fi; \
		if $(MAKE) --no-print-directory $$test RTL=$$copy BUILD=$$copy/build > $$copy/log 2>&1; then \
			echo "mutant $$index survived: $$test $$file"; status=1; \
		else \
			echo "mutant $$index caught by $$test: $$(grep -m1 -E '^FAIL|^ERROR|%Error' $$copy/log)"; fi; \
	done; exit $$status; }

# Out-of-context timing of the readout top at 167 MHz. The static placer never
# legalizes this unit's DP16KD instances, so the heap placer is the default,
# and its timing weight is raised from 10 to 30, which gave 5 to 8 MHz.
OOC := $(ROOT)/build/rot/ooc
PLACER ?= heap
SEED ?= 1

ooc: $(OOC)/readout.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer $(PLACER) \
		$(if $(filter heap,$(PLACER)),--placer-heap-timingweight 30) \
		--seed $(SEED) --freq 167 --json $< --report $(OOC)/report_$(SEED).json \
		--log $(OOC)/nextpnr_$(SEED).log

# The block RAM primitive is declared as a black box for read_slang.
$(OOC)/readout.json: $(SOURCES) $(RTL)/dp16kd_blackbox.sv
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/yosys.log -p "read_slang -D SYNTHESIS --keep-hierarchy --top readout \
		$(RTL)/dp16kd_blackbox.sv $(SOURCES); \
		setattr -mod -set keep_hierarchy 1 tmr_copy*; \
		synth_ecp5 -nowidelut -top readout -json $@; stat"

# Cells per submodule, from a synthesis that keeps every readout module
count: $(SOURCES) $(RTL)/dp16kd_blackbox.sv
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/count.log -p "read_slang -D SYNTHESIS --keep-hierarchy --top readout \
		$(RTL)/dp16kd_blackbox.sv $(SOURCES); \
		setattr -mod -set keep_hierarchy 1 tmr_copy* readout_*; \
		synth_ecp5 -nowidelut -top readout; tee -q -o $(OOC)/count_stat.txt stat"
	python3 count_cells.py $(OOC)/count_stat.txt
