# Register bus unit: lint, Verilator testbench, out-of-context synthesis and timing
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/mur/regbus
JOBS ?= 3

RTL := $(ROOT)/rtl/pkg/ztrig_pkg.sv \
       $(ROOT)/rtl/common/tmr_vote.sv \
       $(ROOT)/rtl/common/tmr_copy.sv \
       $(ROOT)/rtl/common/tmr_load_register.sv \
       $(ROOT)/rtl/common/tmr_sample_register.sv \
       $(ROOT)/rtl/regbus/regbus_pkg.sv \
       $(ROOT)/rtl/regbus/regbus_gray.sv \
       $(ROOT)/rtl/regbus/regbus_sync.sv \
       $(ROOT)/rtl/regbus/regbus_side_state.sv \
       $(ROOT)/rtl/regbus/regbus_ecc_read.sv \
       $(ROOT)/rtl/regbus/regbus_cdc_fifo.sv \
       $(ROOT)/rtl/regbus/regbus_frame_fifo.sv \
       $(ROOT)/rtl/regbus/regbus_rgmii_rx.sv \
       $(ROOT)/rtl/regbus/regbus_rgmii_tx.sv \
       $(ROOT)/rtl/regbus/regbus_rx.sv \
       $(ROOT)/rtl/regbus/regbus_engine.sv \
       $(ROOT)/rtl/regbus/regbus_tx.sv \
       $(ROOT)/rtl/regbus/regbus_master.sv \
       $(ROOT)/rtl/regbus/regbus_core.sv \
       $(ROOT)/rtl/regbus/regbus_top.sv
MODELS := $(ROOT)/tb/unit/regbus/ecp5_ddr.sv
CASES := $(ROOT)/tests/cases/murphi_restarted_script.txt \
         $(ROOT)/tests/cases/murphi_stale_duplicate.txt \
         $(ROOT)/tests/cases/murphi_two_clients.txt \
         $(ROOT)/tests/cases/murphi_stale_session.txt

.PHONY: all test lint sim xcheck faults synth pnr clean

all: lint sim xcheck

# Keep going after a failing target, so that lint and xcheck still report
test:
	$(MAKE) -k all

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) $(MODELS) --top-module regbus_top

# Flip-flops and RAMs of the unit, for the upsets the testbench injects
FAULT := $(OUT)/fault

$(FAULT)/regbus_fault_targets.svh: $(RTL) $(MODELS) regbus_fault_top.sv fault_targets.py $(ROOT)/tools/fault_list.py
	mkdir -p $(FAULT)
	verilator --json-only -Wno-fatal -Wno-lint -Wno-style --top-module regbus_fault_top -GHOLD_TICK_BITS=12 -Mdir $(FAULT) \
	    $(RTL) $(MODELS) regbus_fault_top.sv > $(FAULT)/tree.log 2>&1
	python3 fault_targets.py $(FAULT)/Vregbus_fault_top.tree.json --svh $@ --header $(FAULT)/regbus_fault_targets.h

# The model keeps the name Vregbus_top, and the saved-reply hold time is cut to 4.2 ms.
$(OUT)/obj/Vregbus_top: $(RTL) $(MODELS) regbus_fault_top.sv tb_regbus.cpp $(FAULT)/regbus_fault_targets.svh
	mkdir -p $(OUT)/obj
	verilator --cc --exe --build -j $(JOBS) -O2 -Wno-fatal lint.vlt $(RTL) $(MODELS) regbus_fault_top.sv \
	    --top-module regbus_fault_top --prefix Vregbus_top -DREGBUS_FAULT_TARGETS -I$(FAULT) -Wno-ENUMVALUE -Wno-BLKANDNBLK \
	    -GHOLD_TICK_BITS=12 tb_regbus.cpp -Mdir $(OUT)/obj --trace \
	    -CFLAGS "-O2 -std=c++17 -I$(FAULT)"

sim: $(OUT)/obj/Vregbus_top
	$(OUT)/obj/Vregbus_top $(CASES)

# Every flip-flop bit at eight points of a request, in JOBS processes, then 1,024 request
# FIFO words and 736 upsets in the 92 reply RAM words in use
faults: $(OUT)/obj/Vregbus_top
	rm -f $(OUT)/faults_*.log
	count=$$(sed -n 's/.*FAULT_TARGETS = \([0-9]*\);/\1/p' $(FAULT)/regbus_fault_targets.h); \
	share=$$(( (count + $(JOBS) - 1) / $(JOBS) )); \
	for part in $$(seq 0 $$(( $(JOBS) - 1 ))); do \
	    $(OUT)/obj/Vregbus_top +faults=$$((part * share)),$$((part * share + share - 1)),1,all \
	        > $(OUT)/faults_$$part.log 2>&1 & \
	done; wait
	$(OUT)/obj/Vregbus_top +faults=0,-1,1 +fifo_words=1024 +reply_words=736 > $(OUT)/faults_ram.log 2>&1; true
	grep -h "^faults:" $(OUT)/faults_*.log
	test $$(grep -h "^faults:.* 0 failed$$" $(OUT)/faults_*.log | wc -l) -eq $$(( $(JOBS) + 1 ))

xcheck: $(RTL) $(MODELS) tb_regbus_xcheck.sv
	mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/xcheck.vvp -s tb_regbus_xcheck $(RTL) $(MODELS) \
	    tb_regbus_xcheck.sv 2> $(OUT)/xcheck_build.log
	vvp -n $(OUT)/xcheck.vvp | tee $(OUT)/xcheck.log
	grep -q "^1 passed, 0 failed" $(OUT)/xcheck.log

# The DDR I/O registers need pads, so the out-of-context run stops at
# regbus_core and its byte interfaces. The request FIFO instantiates its EBR.
$(OUT)/regbus.json: $(RTL) $(ROOT)/rtl/readout/dp16kd_blackbox.sv
	mkdir -p $(OUT)
	yosys -q -l $(OUT)/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_slang --keep-hierarchy --top regbus_core $(ROOT)/rtl/readout/dp16kd_blackbox.sv $(RTL); \
	    synth_ecp5 -nowidelut -top regbus_core -json $@"

synth: $(OUT)/regbus.json
	grep -A24 "Printing statistics" $(OUT)/yosys.log | tail -20

# Out-of-context timing, clocks in clocks.py
SEED ?= 1

pnr: $(OUT)/regbus.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	    --json $< --pre-pack $(ROOT)/tb/unit/regbus/clocks.py \
	    --log $(OUT)/nextpnr_seed$(SEED).log --report $(OUT)/timing_seed$(SEED).json \
	    --seed $(SEED)

clean:
	rm -rf $(OUT)

# The reset-window sweeps at clock offsets and first-edge phases, outside CI.
.PHONY: reset-sweep
# Each point: eth_rx_clk period, eth_tx_clk period, first rx, tx and ctrl_clk edges, in ps.
SWEEP_POINTS := 8000:7999:1000:500:3000 8000:7999:1000:4500:3000 8000:7999:1000:2700:11000 \
                8000:7999:5300:500:9000 8000:8400:1000:500:3000 8000:8400:1000:6100:7000 \
                8400:8000:1000:500:3000 8400:8000:3100:500:13000 7600:8000:1000:500:3000 \
                7600:8000:1000:3900:5000 8000:7600:1000:500:3000 8000:7600:6000:2300:3000

reset-sweep: $(OUT)/obj/Vregbus_top
	@failed=0; for point in $(SWEEP_POINTS); do \
	    set -- $$(echo $$point | tr : ' '); \
	    $(OUT)/obj/Vregbus_top +reset_sweep +rx_period_ps=$$1 +tx_period_ps=$$2 +rx_start_ps=$$3 \
	        +tx_start_ps=$$4 +ctrl_start_ps=$$5 > $(OUT)/sweep_$$point.log 2>&1; \
	    line=$$(tail -1 $(OUT)/sweep_$$point.log); \
	    if echo "$$line" | grep -q "^[1-9][0-9]* passed, 0 failed$$"; then echo "PASS reset-sweep $$point: $$line"; \
	    else echo "FAIL reset-sweep $$point: $$line"; grep "^FAIL" $(OUT)/sweep_$$point.log | head -3; failed=1; fi; \
	done; exit $$failed
