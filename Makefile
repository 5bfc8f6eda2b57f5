# z-vertex trigger image
# make test   runs everything that CI runs
# make full   synthesis, place and route on four seeds, bitstream and reports
# make model  the Murphi models
# make release  make full and every other run outside CI

SHELL := /bin/bash
JOBS ?= 4

# Synthesis is the longest chain and runs on one core, so the simulations and their builds
# beside it run at a lower priority and cannot crowd it out.
LOW_PRIORITY := nice -n 10

include flow/flow.mk
include formal/murphi/model.mk

.PHONY: $(addprefix unit-,$(UNIT_SUITES))
.PHONY: faults-sim faults-netlist coverage netlist-smoke
.PHONY: test lint model-test tables-check unit-test unit-primitives top-test test-top-smoke fault-smoke \
        synth-check pack check-pins check-flow check-constraints check-tmr check-lutram faults full seeds full-report

# Synthesis is the longest step and starts first, followed by the long simulations
test: synth top-test fault-smoke faults-sim unit-test lint model-test tables-check synth-check check-flow faults

# Lint of the whole image
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module ztrig_top -f flow/files.f \
	    -y sim/primitives 2>&1 | tee build/lint.log | grep -E "^%(Error|Warning)" | sort | uniq -c | sort -rn | head -40
	! grep -q "^%Error" build/lint.log

# Reference model
model-test:
	$(MAKE) -C model test
	$(MAKE) -C model dpi-test

tables-check:
	$(MAKE) -C model tables-check

# Unit testbenches
UNIT_SUITES := periph control readout regbus link link_train datapath

unit-test: $(addprefix unit-,$(UNIT_SUITES)) unit-primitives

# Verilator makes only the last folder of -Mdir, so the build folders come first.
# Each suite and the fault injection get JOBS slots of their own. Under the caller's jobserver
# the long steps of make -j6 hold every slot, and Verilator's compiles then run one at a time.
$(addprefix unit-,$(UNIT_SUITES)): unit-%:
	mkdir -p build/ctl build/per/unit build/dp build/link2 build/rot/unit build/train/tb build/mur/regbus build/model
	$(LOW_PRIORITY) python3 tools/known_misses.py $* -- $(MAKE) -j$(JOBS) -C tb/unit/$* test

unit-primitives:
	$(LOW_PRIORITY) sim/primitives/run_tests.sh

# Top-level testbench against the reference model; failures must be listed in tests/known_misses.txt
# The two full training scenarios are the longest runs, so CI gives this target more jobs.
TOP_JOBS ?= $(JOBS)
top-test:
	$(LOW_PRIORITY) python3 tools/known_misses.py top -- tb/top/run.sh --jobs $(TOP_JOBS)

# Planted fault 1 leaves every link unlocked, so the run stops at its first missed deadline
test-top-smoke:
	tb/top/run.sh --jobs $(JOBS) --tests "physics" -- +fail_fast

# Top-level scenarios too long for CI
.PHONY: top-long
top-long:
	ZTRIG_TB_TIMEOUT=14400 tb/top/run.sh --jobs $(JOBS) --tests "relock_time latency_sweep"

# Upsets in a sample of protected flip-flops and RAM words, against a fault-free run
fault-smoke:
	$(LOW_PRIORITY) $(MAKE) -j$(JOBS) -C tb/fault smoke

# Synthesis of the whole image, pin, triplication and distributed RAM checks, pack for the device
synth-check: synth check-pins check-tmr check-lutram pack

check-pins: synth
	python3 tools/check_pins.py constraints/ztrig.lpf --netlist $(FULL)/$(FULL_TOP).json

check-tmr: synth
	python3 tools/check_tmr.py $(FULL)/$(FULL_TOP).json

# Distributed RAM has no SECDED, so none may be left anywhere in the image
check-lutram: synth
	python3 tools/check_lutram.py $(FULL)/$(FULL_TOP).json

# The pack stops before placement, once the global lines are checked
pack: synth
	CHECK_GLOBALS_ONLY=1 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(FULL)/$(FULL_TOP).json \
	    --lpf constraints/ztrig.lpf --pre-place flow/check_globals.py --log $(FULL)/pack.log \
	    > $(FULL)/pack.out 2>&1 || { grep -E "ERROR|check_globals" $(FULL)/pack.out; exit 1; }
	grep -A40 "Device utilisation" $(FULL)/pack.log | head -45
	grep "check_globals" $(FULL)/pack.out

check-flow:
	python3 tools/check_flow.py

# The LPF alone, against the ports of an existing netlist; planted constraint faults use it
PORTS_NETLIST ?= $(FULL)/$(FULL_TOP).json
check-constraints:
	python3 tools/check_pins.py constraints/ztrig.lpf --netlist $(PORTS_NETLIST)
	python3 tools/check_flow.py

# Planted faults. The constraint faults are checked against the synthesized ports, so only they
# wait for synthesis.
faults: faults-sim faults-netlist

faults-sim:
	JOBS=$(JOBS) $(LOW_PRIORITY) python3 tools/mutate.py run --skip-check check-constraints --work build/faults/sim

faults-netlist: synth
	python3 tools/mutate.py run --check check-constraints --work build/faults/netlist

# Line coverage of rtl/ by the unit and top-level testbenches, outside CI
coverage:
	python3 tools/coverage.py --jobs $(JOBS)

# Top-level testbench on the synthesized netlist, outside CI
NETLIST_TESTS ?= one_track
netlist-smoke:
	tb/netlist/run.sh --jobs $(JOBS) --tests "$(NETLIST_TESTS)"

# Full-size runs, outside CI: make full and make pnr SEED=n in flow/flow.mk

# Every run outside CI that a release needs, side by side from one checkout. Results stay in
# build/ and their records in runs/ are written from them. make model needs rumur.
.PHONY: release physics faults-full xcheck regbus-reset-sweep
RELEASE_PARALLEL ?= 6

physics:
	$(MAKE) -C model physics

faults-full:
	$(MAKE) -C tb/fault run

xcheck:
	tb/top/run.sh --xcheck

regbus-reset-sweep:
	$(MAKE) -C tb/unit/regbus reset-sweep

release:
	$(MAKE) -k -j$(RELEASE_PARALLEL) full model physics faults-full coverage netlist-smoke top-long \
	    xcheck regbus-reset-sweep

