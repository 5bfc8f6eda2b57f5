# Flow targets for the top Makefile (include flow/flow.mk). Steps run through flow/stage.py,
# which reruns a step only when the content of its inputs or its command changed, so every
# target here is phony and file dates play no part.

BUILD_CLK ?= build/clk
SEED ?= 1
# copies of triplicated registers constrained to their stripes (runs/full-size.md)
TMR_REGIONS ?= 1
FULL_TOP ?= ztrig_top
FULL_FILES ?= flow/files.f
FULL := $(BUILD_CLK)/full
TRIAL := $(BUILD_CLK)/trial
STAGE := python3 flow/stage.py
TRELLIS_IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

.PHONY: pins pins-check pins-selftest primitives clock-unit-test trial synth pnr report placement ooc

# Ball plan
pins:
	$(STAGE) pins --stamp $(BUILD_CLK)/pins.stage --input tools/pinplan.py --input $(TRELLIS_IODB) \
	    --output constraints/ztrig.lpf --output doc/pins.csv -- python3 tools/pinplan.py

pins-check: synth
	python3 tools/check_pins.py constraints/ztrig.lpf --netlist $(FULL)/$(FULL_TOP).json

pins-selftest: trial
	python3 tools/check_pins.py constraints/ztrig.lpf --netlist $(TRIAL)/clocking_trial.json \
	    --self-test $(BUILD_CLK)/pins

# Simulation of the primitive models and of the clock unit
primitives:
	sim/primitives/run_tests.sh

clock-unit-test:
	trial/clocking/run_tb.sh

# Clocking trial on the real ball plan
trial:
	mkdir -p $(TRIAL)
	$(STAGE) trial-synth --stamp $(TRIAL)/synth.stage --input-list trial/clocking/files.f --input flow/synth.tcl \
	    --output $(TRIAL)/clocking_trial.json -- env FLOW_TOP=clocking_trial FLOW_FILES=trial/clocking/files.f \
	    FLOW_OUT=$(TRIAL) yosys -q -l $(TRIAL)/yosys.log -c flow/synth.tcl
	$(STAGE) trial-pnr --stamp $(TRIAL)/pnr.stage --input $(TRIAL)/clocking_trial.json --input constraints/ztrig.lpf \
	    --input flow/pnr.sh --input flow/check_globals.py --input flow/release_boxes.py --input flow/placement_dump.py --input flow/post_route.py --input flow/check_routing.py --input flow/clock_paths.py --input flow/tmr_regions.py --output $(TRIAL)/image.bit \
	    -- env PRE_PLACE=flow/tmr_regions.py flow/pnr.sh $(TRIAL)/clocking_trial.json constraints/ztrig.lpf $(TRIAL) 1
	python3 flow/report.py $(TRIAL)/report.json $(TRIAL)/nextpnr.log --title "Clocking trial" --output $(TRIAL)/summary.md
	python3 flow/placement.py $(TRIAL)/routed.json $(TRIAL)/placement.png
	python3 tools/check_pins.py constraints/ztrig.lpf --netlist $(TRIAL)/clocking_trial.json
	python3 tools/check_tmr.py $(TRIAL)/clocking_trial.json

# Full image: synthesis, place and route on one seed, summary and placement picture
synth:
	mkdir -p $(FULL)
	$(STAGE) synth --stamp $(FULL)/synth.stage --input-list $(FULL_FILES) --input flow/synth.tcl \
	    --output $(FULL)/$(FULL_TOP).json -- env FLOW_TOP=$(FULL_TOP) FLOW_FILES=$(FULL_FILES) \
	    FLOW_OUT=$(FULL) yosys -q -l $(FULL)/yosys.log -c flow/synth.tcl

pnr: synth
	$(STAGE) pnr-$(SEED) --stamp $(FULL)/seed$(SEED)/pnr.stage --input $(FULL)/$(FULL_TOP).json \
	    --input constraints/ztrig.lpf --input flow/pnr.sh --input flow/check_globals.py --input flow/release_boxes.py --input flow/placement_dump.py --input flow/post_route.py --input flow/check_routing.py --input flow/clock_paths.py --input flow/tmr_regions.py \
	    --output $(FULL)/seed$(SEED)/image.bit -- env $(if $(filter 1,$(TMR_REGIONS)),PRE_PLACE=flow/tmr_regions.py) \
	    flow/pnr.sh $(FULL)/$(FULL_TOP).json constraints/ztrig.lpf $(FULL)/seed$(SEED) $(SEED)

report: pnr
	python3 flow/check_tmr_sites.py $(FULL)/seed$(SEED)/routed.json
	python3 flow/report.py $(FULL)/seed$(SEED)/report.json $(FULL)/seed$(SEED)/nextpnr.log \
	    --title "$(FULL_TOP), seed $(SEED)" --output $(FULL)/seed$(SEED)/summary.md

placement: pnr
	python3 flow/placement.py $(FULL)/seed$(SEED)/routed.json $(FULL)/seed$(SEED)/placement.png

# Out-of-context timing of one unit at 167 MHz: make ooc UNIT=module UNIT_FILES=list.f
ooc:
	test -n "$(UNIT)" && test -n "$(UNIT_FILES)"
	mkdir -p $(BUILD_CLK)/ooc/$(UNIT)
	$(STAGE) ooc-$(UNIT) --stamp $(BUILD_CLK)/ooc/$(UNIT)/ooc.stage --input-list $(UNIT_FILES) --input flow/synth.tcl \
	    --input flow/ooc.sh --output $(BUILD_CLK)/ooc/$(UNIT)/report.json -- flow/ooc.sh $(UNIT) $(UNIT_FILES) \
	    $(BUILD_CLK)/ooc/$(UNIT)
	python3 flow/report.py $(BUILD_CLK)/ooc/$(UNIT)/report.json $(BUILD_CLK)/ooc/$(UNIT)/nextpnr.log \
	    --title "$(UNIT) out of context" --output $(BUILD_CLK)/ooc/$(UNIT)/summary.md
