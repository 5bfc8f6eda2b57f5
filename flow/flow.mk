# Flow targets for the top Makefile (include flow/flow.mk). Steps run through flow/stage.py,
# which reruns a step only when the content of its inputs or its command changed, so every
# target here is phony and file dates play no part.

BUILD_CLK ?= build/clk
SEED ?= 3
# Copies of triplicated registers in separate regions: windows puts each copy in its own band of
# a small window of the seed's placement (flow/copy_windows.py), the only method whose placements
# have routed; 1 cuts three boxes per group of registers (flow/copy_split.py), lock binds the
# copies in boxes taken from a first placement (flow/copy_regions.py), and 0 leaves them out
COPY_REGIONS ?= windows
# The floorplan regions of flow/floorplan.py are off by default, because the static placer has
# never finished legalising them (runs 10, 11e and netlist 11). FLOORPLAN=1 turns them on.
FLOORPLAN ?= 0
# EBR sites bound before placement (flow/ram_sites.py); empty leaves the EBRs to the placer
RAM_SITES ?= constraints/ram_sites.json
FULL_TOP ?= ztrig_top
FULL_FILES ?= flow/files.f
FULL := $(BUILD_CLK)/full
TRIAL := $(BUILD_CLK)/trial
STAGE := python3 flow/stage.py
TRELLIS_IODB := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

.PHONY: pins pins-check pins-selftest primitives clock-unit-test trial synth floorplan pnr full ooc wire-demand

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
	    $(addprefix --input ,$(PNR_SCRIPTS)) --input flow/tmr_regions.py --output $(TRIAL)/image.bit \
	    -- env FLOORPLAN=0 PRE_PLACE=flow/tmr_regions.py flow/pnr.sh $(TRIAL)/clocking_trial.json constraints/ztrig.lpf $(TRIAL) 1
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

# The floorplan alone, placed once; with COPY_REGIONS=lock every seed takes its copy regions from it
PNR_SCRIPTS := flow/pnr.sh flow/nextpnr_items.py flow/check_globals.py flow/release_boxes.py flow/ram_sites.py flow/floorplan.py flow/copy_regions.py \
    flow/stray_flops.py flow/copy_split.py flow/copy_windows.py flow/placement_dump.py flow/post_route.py flow/check_routing.py flow/clock_paths.py flow/reset_paths.py flow/crossings.py \
    flow/ties.py flow/check_tmr_sites.py flow/region_nets.py \
    flow/report.py flow/placement.py
PNR_INPUTS := $(FULL)/$(FULL_TOP).json constraints/ztrig.lpf $(PNR_SCRIPTS) $(RAM_SITES)
COPY_SEED := $(FULL)/floorplan/placed.json

floorplan: synth
	$(STAGE) floorplan --stamp $(FULL)/floorplan/pnr.stage $(addprefix --input ,$(PNR_INPUTS)) \
	    --output $(COPY_SEED) -- env PLACE_ONLY=1 FLOORPLAN=$(FLOORPLAN) RAM_SITES=$(RAM_SITES) flow/pnr.sh $(FULL)/$(FULL_TOP).json constraints/ztrig.lpf \
	    $(FULL)/floorplan 1

# One seed: make pnr SEED=n, COPY_REGIONS=0 for the floorplan alone
pnr: synth $(if $(filter lock,$(COPY_REGIONS)),floorplan)
	$(STAGE) pnr-$(SEED) --stamp $(FULL)/seed$(SEED)/pnr.stage $(addprefix --input ,$(PNR_INPUTS)) \
	    $(if $(filter lock,$(COPY_REGIONS)),--input $(COPY_SEED)) --output $(FULL)/seed$(SEED)/image.bit \
	    -- env FLOORPLAN=$(FLOORPLAN) RAM_SITES=$(RAM_SITES) $(if $(filter 1,$(COPY_REGIONS)),COPY_SPLIT=1) $(if $(filter windows,$(COPY_REGIONS)),COPY_WINDOWS=1) \
	    $(if $(filter lock,$(COPY_REGIONS)),COPY_SEED=$(COPY_SEED)) \
	    flow/pnr.sh $(FULL)/$(FULL_TOP).json constraints/ztrig.lpf $(FULL)/seed$(SEED) $(SEED)

# Release: the committed seed and three others side by side, every one checked and reported.
# The verdict is the table's, which asks for the committed seed and one other.
RELEASE_SEEDS ?= $(SEED) $(shell echo $$(($(SEED) + 1)) $$(($(SEED) + 2)) $$(($(SEED) + 3)))

full: synth $(if $(filter lock,$(COPY_REGIONS)),floorplan)
	status=0; pids=""; \
	for seed in $(RELEASE_SEEDS); do \
	    $(MAKE) --no-print-directory pnr SEED=$$seed > $(FULL)/pnr_seed$$seed.out 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || echo "full: a seed failed, see $(FULL)/seeds.md"; done; \
	python3 flow/seeds_report.py --title "$(FULL_TOP)" --output $(FULL)/seeds.md $(if $(filter 0,$(COPY_REGIONS)),--copies-off) \
	    $(foreach seed,$(RELEASE_SEEDS),$(FULL)/seed$(seed)) || status=1; \
	cat $(FULL)/seeds.md; \
	exit $$status

# Wire demand of a seed's placement, to compare placements whose routing slows
wire-demand:
	test -s $(FULL)/seed$(SEED)/placed.json
	env WIRE_DEMAND_PLACEMENT=$(FULL)/seed$(SEED)/placed.json WIRE_DEMAND_OUT=$(FULL)/seed$(SEED)/wire_demand.txt \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(FULL)/$(FULL_TOP).json --lpf constraints/ztrig.lpf \
	    --pre-place flow/wire_demand.py > $(FULL)/seed$(SEED)/wire_demand.log 2>&1
	cat $(FULL)/seed$(SEED)/wire_demand.txt

# Out-of-context timing of one unit at 167 MHz: make ooc UNIT=module UNIT_FILES=list.f
ooc:
	test -n "$(UNIT)" && test -n "$(UNIT_FILES)"
	mkdir -p $(BUILD_CLK)/ooc/$(UNIT)
	$(STAGE) ooc-$(UNIT) --stamp $(BUILD_CLK)/ooc/$(UNIT)/ooc.stage --input-list $(UNIT_FILES) --input flow/synth.tcl \
	    --input flow/ooc.sh --output $(BUILD_CLK)/ooc/$(UNIT)/report.json -- flow/ooc.sh $(UNIT) $(UNIT_FILES) \
	    $(BUILD_CLK)/ooc/$(UNIT)
	python3 flow/report.py $(BUILD_CLK)/ooc/$(UNIT)/report.json $(BUILD_CLK)/ooc/$(UNIT)/nextpnr.log \
	    --title "$(UNIT) out of context" --output $(BUILD_CLK)/ooc/$(UNIT)/summary.md
