# Fault injection of the triplicated flip-flops and the SECDED RAMs of ztrig_top
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/fault
include $(ROOT)/model/model.mk

SOURCES := $(addprefix $(ROOT)/,$(shell grep -v '^//' $(ROOT)/flow/files.f))
PRIMITIVES := $(sort $(wildcard $(ROOT)/sim/primitives/*.v))
BINARY := $(BUILD)/obj/fault_tb
JOBS ?= 3
# Injection processes of the run target, so with the reference six simulations at once
PROCESSES ?= 5

.PHONY: list build run smoke focus window unprotected clean

# Fault list from the elaborated design
$(BUILD)/tree/Vztrig_top.tree.json: $(SOURCES) $(PRIMITIVES)
	mkdir -p $(BUILD)/tree
	verilator --json-only -Wno-fatal -Wno-lint -Wno-style --top-module ztrig_top -Mdir $(BUILD)/tree \
	    -y $(ROOT)/sim/primitives $(SOURCES) > $(BUILD)/tree.log 2>&1

$(BUILD)/fault_targets.svh: $(BUILD)/tree/Vztrig_top.tree.json $(ROOT)/tools/fault_list.py bunch_targets.py
	python3 $(ROOT)/tools/fault_list.py $< --list $(BUILD)/fault_list.json --svh $@ > $(BUILD)/fault_list.txt
	python3 bunch_targets.py $@
	tail -n 1 $(BUILD)/fault_list.txt

list: $(BUILD)/fault_targets.svh

# Testbench
$(BINARY): $(BUILD)/fault_targets.svh fault_tb.sv $(SOURCES) $(PRIMITIVES) $(ZTRIG_MODEL_SOURCES) $(ZTRIG_DPI_SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2 -CFLAGS -O2 \
	    --top-module fault_tb -GTABLE_DIR='"$(ROOT)/rtl/tables"' -Mdir $(BUILD)/obj -o fault_tb \
	    -I$(BUILD) -I$(ROOT)/rtl/pkg $(PRIMITIVES) $(SOURCES) fault_tb.sv \
	    $(ZTRIG_MODEL_SOURCES) $(ZTRIG_DPI_SOURCES) -CFLAGS "$(ZTRIG_MODEL_CFLAGS)" > $(BUILD)/build.log 2>&1 \
	    || (tail -n 20 $(BUILD)/build.log; exit 1)

build: $(BINARY)

# Every flip-flop bit and two words of every RAM, shared among the processes
run: $(BINARY)
	python3 run_faults.py --binary $(BINARY) --out $(BUILD)/run --stride 1 --ram-samples 2 --processes $(PROCESSES)

# Every 21st flip-flop bit and one word in one RAM of each kind but the register bus, whose
# reply RAM sweep takes 4.7 ms
smoke: $(BINARY)
	python3 run_faults.py --binary $(BINARY) --out $(BUILD)/smoke --stride 21 --ram-samples 1 --rams-per-kind 1 \
	    --skip-kind register_bus

# Every bit of the clock unit's copies and the transmit frame-timing flag, and word 61 (slot 7,
# row 5, used by no link) of every deskew RAM
FOCUS_FLOPS ?= u_clocks.,frame_timing_register.
FOCUS_RAMS ?= deskew
FOCUS_ADDRESS ?= 61

focus: $(BINARY)
	python3 run_faults.py --binary $(BINARY) --out $(BUILD)/focus --only '$(FOCUS_FLOPS)' --ram-only '$(FOCUS_RAMS)' \
	    --ram-address $(FOCUS_ADDRESS) --ram-samples 1

# Four words of every histogram RAM upset just after a read-modify-write read of their bin, so
# the write-back lands on the upset word, and four more just before such a read. The few
# flip-flop upsets in the histogram clear state only keep the driver's list from being empty.
window: $(BINARY)
	status=0; \
	python3 run_faults.py --binary $(BINARY) --out $(BUILD)/window_after --only u_histograms.u_clear_state \
	    --stride 8 --ram-only u_histograms --ram-samples 4 --histogram-window after_read || status=1; \
	python3 run_faults.py --binary $(BINARY) --out $(BUILD)/window_before --only u_histograms.u_clear_state \
	    --stride 8 --ram-only u_histograms --ram-samples 4 --histogram-window before_read || status=1; \
	exit $$status

# The same flip-flop sample with the link enable register unprotected. It passes only when the
# driver reports a link enable upset at the pins, so a crash or a build failure does not pass.
# UNPROTECTED_PROCESSES above 1 sends it through the shared path of the run target.
UNPROTECTED_PROCESSES ?= 1

unprotected: $(BINARY)
	python3 run_faults.py --binary $(BINARY) --out $(BUILD)/unprotected --stride 21 --ram-samples 0 \
	    --processes $(UNPROTECTED_PROCESSES) \
	    --unprotect 'u_registers.u_link_enable.g_copy[*].u_copy.q' > $(BUILD)/unprotected.log 2>&1; \
	    tail -n 4 $(BUILD)/unprotected.log; \
	    grep -q 'u_link_enable.*forced: outputs differ from the reference' $(BUILD)/unprotected.log

clean:
	rm -rf $(BUILD)
