# Lint, unit tests and out-of-context timing of the track datapath
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/dp
TABLES := $(ROOT)/rtl/tables
PACKAGE := $(ROOT)/rtl/pkg/ztrig_pkg.sv $(ROOT)/rtl/datapath/datapath_pkg.sv
RAM := $(ROOT)/rtl/common/ecc_table_ram.sv $(ROOT)/rtl/datapath/dsp_multiply.sv
UNITS := segment_phi phi_predict crossbar candidate_z candidate_select track_fit
SOURCES := $(PACKAGE) $(RAM) $(foreach unit,$(UNITS),$(ROOT)/rtl/datapath/$(unit).sv) $(ROOT)/rtl/datapath/datapath.sv
VERILATOR_TB := verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -j 3
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
NEXTPNR := timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static

.PHONY: all lint test test-datapath test-units test-icarus ooc $(addprefix ooc-,$(UNITS) datapath)

all: lint test

lint:
	verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module datapath
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module $$unit || exit 1; \
	done

test: test-datapath test-units

$(BUILD)/cases.txt $(BUILD)/ecc_case.txt $(BUILD)/units.txt: dp_reference.py $(wildcard $(TABLES)/*.hex)
	mkdir -p $(BUILD)
	python3 dp_reference.py --tables $(TABLES) --output $(BUILD)/cases.txt \
	  --ecc-output $(BUILD)/ecc_case.txt --unit-output $(BUILD)/units.txt --random 300

$(BUILD)/tb_datapath/tb_datapath: $(SOURCES) tb_datapath.sv
	$(VERILATOR_TB) -Mdir $(BUILD)/tb_datapath --top-module tb_datapath -o tb_datapath \
	  -GTABLE_DIR='"$(TABLES)"' -GCASES='"$(BUILD)/cases.txt"' -GECC_CASE='"$(BUILD)/ecc_case.txt"' \
	  $(SOURCES) tb_datapath.sv

test-datapath: $(BUILD)/tb_datapath/tb_datapath $(BUILD)/cases.txt
	$< | tee $(BUILD)/tb_datapath.log
	grep -q '^PASS' $(BUILD)/tb_datapath.log

$(BUILD)/tb_units/tb_units: $(SOURCES) tb_units.sv
	$(VERILATOR_TB) -Mdir $(BUILD)/tb_units --top-module tb_units -o tb_units \
	  -GTABLE_DIR='"$(TABLES)"' -GVECTORS='"$(BUILD)/units.txt"' $(SOURCES) tb_units.sv

# Four-state run of tb_datapath. Icarus 13 cannot elaborate the table file
# names, which are string parameters built with $$sformatf, so this target
# fails until the names reach ecc_table_ram as untyped parameters.
test-icarus: $(BUILD)/cases.txt
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_datapath.vvp -s tb_datapath \
	  -P tb_datapath.TABLE_DIR='"$(TABLES)"' -P tb_datapath.CASES='"$(BUILD)/cases.txt"' \
	  -P tb_datapath.ECC_CASE='"$(BUILD)/ecc_case.txt"' $(SOURCES) tb_datapath.sv
	vvp $(BUILD)/icarus/tb_datapath.vvp | tee $(BUILD)/tb_datapath_icarus.log
	grep -q '^PASS' $(BUILD)/tb_datapath_icarus.log

test-units: $(BUILD)/tb_units/tb_units $(BUILD)/units.txt
	$< | tee $(BUILD)/tb_units.log
	grep -q '^PASS' $(BUILD)/tb_units.log

# Out-of-context runs, one unit at a time. Yosys runs from the checkout root
# so that the default table folder resolves. read_slang keeps the hierarchy,
# as flow/synth.tcl does, so that keep_hierarchy modules stay apart here too.
OOC := $(BUILD)/ooc

ooc: $(addprefix ooc-,$(UNITS) datapath)

$(OOC)/%.json: $(SOURCES)
	mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/$*_synth.log \
	  -p 'read_slang --keep-hierarchy -v $(CELLS) $(SOURCES) --top $*; synth_ecp5 -nowidelut -top $* -json $@; tee -o $(OOC)/$*_stat.txt stat'

$(addprefix ooc-,$(UNITS) datapath): ooc-%: $(OOC)/%.json
	$(NEXTPNR) --json $< --pre-pack ooc_clocks.py --report $(OOC)/$*_report.json -l $(OOC)/$*_pnr.log
