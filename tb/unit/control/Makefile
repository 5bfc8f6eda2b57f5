# Lint, unit tests, TMR checks and out-of-context timing of the control and decision units
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ctl
PACKAGE := $(ROOT)/rtl/pkg/ztrig_pkg.sv
COMMON := $(ROOT)/rtl/common/tmr_vote.sv $(ROOT)/rtl/common/tmr_copy.sv $(ROOT)/rtl/common/tmr_register.sv $(ROOT)/rtl/common/tmr_load_register.sv $(ROOT)/rtl/common/tmr_sample_register.sv $(ROOT)/rtl/common/ecc_table_ram.sv $(ROOT)/rtl/common/kept_register.sv
CONTROL := $(sort $(wildcard $(ROOT)/rtl/control/*.sv))
DECISION := $(ROOT)/rtl/datapath/zhist.sv $(ROOT)/rtl/datapath/event_time.sv $(ROOT)/rtl/datapath/decision.sv
VERILATOR_TB := verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -j 3
NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static

.PHONY: all lint test tmr-check tmr-check-bad mutants ooc ooc-decision ooc-register-file

all: lint test tmr-check tmr-check-bad

# Verilator -Wall, then elaboration by the synthesis front end, which is stricter about declaration order
lint:
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(DECISION) --top-module decision
	verilator --lint-only -Wall lint.vlt $(PACKAGE) $(COMMON) $(CONTROL) --top-module register_file
	yosys -q -p 'read_slang $(PACKAGE) $(DECISION) --top decision'
	yosys -q -p 'read_slang $(PACKAGE) $(COMMON) $(CONTROL) --top register_file'

test: $(BUILD)/tb_decision/tb_decision $(BUILD)/tb_histogram/tb_histogram $(BUILD)/tb_register_file/tb_register_file \
  $(BUILD)/tb_ecc_counters/tb_ecc_counters
	$(BUILD)/tb_decision/tb_decision | tee $(BUILD)/tb_decision.log
	grep -q '^PASS' $(BUILD)/tb_decision.log
	$(BUILD)/tb_histogram/tb_histogram | tee $(BUILD)/tb_histogram.log
	grep -q '^PASS' $(BUILD)/tb_histogram.log
	$(BUILD)/tb_register_file/tb_register_file | tee $(BUILD)/tb_register_file.log
	grep -q '^PASS' $(BUILD)/tb_register_file.log
	$(BUILD)/tb_ecc_counters/tb_ecc_counters | tee $(BUILD)/tb_ecc_counters.log
	grep -q '^PASS' $(BUILD)/tb_ecc_counters.log

$(BUILD)/tb_decision/tb_decision: $(PACKAGE) $(DECISION) tb_decision.sv
	$(VERILATOR_TB) -Mdir $(BUILD)/tb_decision --top-module tb_decision -o tb_decision $^

$(BUILD)/tb_histogram/tb_histogram: $(PACKAGE) $(ROOT)/rtl/common/tmr_vote.sv $(ROOT)/rtl/common/tmr_copy.sv $(ROOT)/rtl/common/tmr_register.sv $(ROOT)/rtl/common/tmr_load_register.sv $(ROOT)/rtl/control/ctrl_phase.sv \
  $(ROOT)/rtl/control/histogram_ram.sv $(ROOT)/rtl/control/histogram_rmw.sv $(ROOT)/rtl/common/kept_register.sv tb_histogram.sv
	$(VERILATOR_TB) -Mdir $(BUILD)/tb_histogram --top-module tb_histogram -o tb_histogram $^

$(BUILD)/tb_register_file/tb_register_file: $(PACKAGE) $(COMMON) $(CONTROL) tb_register_file.sv
	$(VERILATOR_TB) -Mdir $(BUILD)/tb_register_file --top-module tb_register_file -o tb_register_file $^

$(BUILD)/tb_ecc_counters/tb_ecc_counters: $(PACKAGE) $(ROOT)/rtl/common/tmr_vote.sv $(ROOT)/rtl/common/tmr_copy.sv $(ROOT)/rtl/common/tmr_register.sv $(ROOT)/rtl/common/tmr_load_register.sv $(ROOT)/rtl/control/ctrl_phase.sv \
  $(ROOT)/rtl/control/tmr_counter.sv $(ROOT)/rtl/control/ecc_counters.sv $(ROOT)/rtl/common/kept_register.sv tb_ecc_counters.sv
	$(VERILATOR_TB) -Mdir $(BUILD)/tb_ecc_counters --top-module tb_ecc_counters -o tb_ecc_counters $^

# synthesis keeps every tmr_copy as its own module
$(BUILD)/register_file.json: $(PACKAGE) $(COMMON) $(CONTROL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/register_file_synth.log -p 'read_slang $(PACKAGE) $(COMMON) $(CONTROL) --top register_file --keep-hierarchy; setattr -mod -set keep_hierarchy 1 tmr_copy*; synth_ecp5 -nowidelut -top register_file -json $@; stat'

$(BUILD)/decision.json: $(PACKAGE) $(DECISION)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/decision_synth.log -p 'read_slang $(PACKAGE) $(DECISION) --top decision; synth_ecp5 -nowidelut -top decision -json $@; stat'

tmr-check: $(BUILD)/register_file.json
	python3 $(ROOT)/tools/check_tmr.py $<

# The check must fail on a netlist with copy 1 of one register removed and
# on one with copy 2 of another register merged into copy 0.
tmr-check-bad: $(BUILD)/register_file.json
	python3 $(ROOT)/tools/check_tmr.py --damage remove $< --write $(BUILD)/register_file_removed.json > /dev/null
	! python3 $(ROOT)/tools/check_tmr.py $(BUILD)/register_file_removed.json
	python3 $(ROOT)/tools/check_tmr.py --damage merge $< --write $(BUILD)/register_file_merged.json > /dev/null
	! python3 $(ROOT)/tools/check_tmr.py $(BUILD)/register_file_merged.json

ooc: ooc-decision ooc-register-file

ooc-decision: $(BUILD)/decision.json
	$(NEXTPNR) --json $< --pre-pack ooc_clocks.py --report $(BUILD)/decision_report.json \
	  -l $(BUILD)/decision_pnr.log --write $(BUILD)/decision_routed.json

# the copies get three bands of ten rows each in the middle of the device
ooc-register-file: export TMR_Y0 = 34
ooc-register-file: export TMR_Y1 = 63
ooc-register-file: $(BUILD)/register_file.json
	$(NEXTPNR) --json $< --pre-pack ooc_clocks.py --pre-place $(ROOT)/flow/tmr_regions.py --pre-route $(ROOT)/flow/tmr_regions.py \
	  --report $(BUILD)/register_file_report.json -l $(BUILD)/register_file_pnr.log \
	  --write $(BUILD)/register_file_routed.json
	python3 $(ROOT)/flow/check_tmr_sites.py $(BUILD)/register_file_routed.json

# each planted RTL fault must make its unit testbench fail
mutants:
	MUTANT_BUILD=$(BUILD)/mutants python3 check_mutants.py
