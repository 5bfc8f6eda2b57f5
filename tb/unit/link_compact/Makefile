# Compact receiver against link_receiver: make -C tb/unit/link_compact test
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rxc/tb
JOBS ?= 2
SEEDS ?= 1 2
COARSE_SEEDS ?= 3 4
FULL_SEEDS ?= 5 6 7 8
PAIR_COUNTS ?= 1 2 3

RTL := $(addprefix $(ROOT)/,rtl/pkg/ztrig_pkg.sv rtl/common/tmr_register.sv rtl/link/link_pkg.sv \
  rtl/link/link_rx_pair.sv rtl/link/link_receiver.sv rtl/link/link_rx_compact_copy.sv \
  rtl/link/link_rx_compact_tmr.sv rtl/link/link_rx_compact_pair.sv rtl/link/link_receiver_compact.sv)
COMPACT := $(addprefix $(ROOT)/,rtl/pkg/ztrig_pkg.sv rtl/link/link_pkg.sv rtl/link/link_rx_compact_copy.sv \
  rtl/link/link_rx_compact_tmr.sv rtl/link/link_rx_compact_pair.sv rtl/link/link_receiver_compact.sv)
SIM := verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style
# p3_s1 runs at the testbench settings (16 frames, step 4), p3_c3 at 12 frames and step 15 as
# in the link testbench, and p3_f5 the full sweep at the reset values with sharp eye edges and
# empty frames that carry the data header
RUNS := $(foreach pairs,$(PAIR_COUNTS),$(foreach seed,$(SEEDS),p$(pairs)_s$(seed)) \
  $(foreach seed,$(COARSE_SEEDS),p$(pairs)_c$(seed)) $(foreach seed,$(FULL_SEEDS),p$(pairs)_f$(seed)))
COARSE := +frames_per_tap=12 +tap_step=15
FULL := +frames_per_tap=16 +tap_step=1 +noise_taps=0 +zero_bodies

.PHONY: test lint broken

lint:
	for pairs in $(PAIR_COUNTS); do \
	  verilator --lint-only -Wall -GPAIRS=$$pairs lint.vlt --top-module link_receiver_compact $(COMPACT) || exit 1; \
	done
	yosys -q -p "read_slang $(COMPACT) -G PAIRS=3 --top link_receiver_compact"

$(BUILD)/p%/Vlink_compact_tb: link_compact_tb.sv $(RTL)
	mkdir -p $(BUILD)/p$*
	$(SIM) -DTB_PAIRS=$* --top-module link_compact_tb -Mdir $(BUILD)/p$* $(RTL) link_compact_tb.sv \
	  > $(BUILD)/p$*/build.log 2>&1

# Every run must end with its own "N passed, N failed" line. A failed build, a missing line, a
# crash or a time-out counts as a failure.
test:
	mkdir -p $(BUILD)
	rm -f $(foreach run,$(RUNS),$(BUILD)/$(run).log)
	-$(MAKE) -k $(foreach pairs,$(PAIR_COUNTS),$(BUILD)/p$(pairs)/Vlink_compact_tb)
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  pairs=$${run%_*}; seed=$${run#*_[scf]}; log=$(BUILD)/$$run.log; \
	  case $$run in *_c*) settings="$(COARSE)";; *_f*) settings="$(FULL)";; *) settings="";; esac; \
	  if [ -x $(BUILD)/$$pairs/Vlink_compact_tb ]; then \
	    timeout 600 $(BUILD)/$$pairs/Vlink_compact_tb +seed=$$seed $$settings > $$log 2>&1; \
	  fi; \
	  grep -h "FAIL" $$log 2>/dev/null | sed "s/^/$$run: /"; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log 2>/dev/null | tail -1); \
	  if [ -z "$$result" ]; then \
	    echo "$$run: FAIL, no result line in $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "$$run: $$result"; \
	    passed=$$((passed + $${result%% passed*})); \
	    failed=$$((failed + $$(echo "$$result" | sed -E 's/.*, ([0-9]+) failed/\1/'))); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# A copy with the loss threshold lowered from 8 to 7 bad frames must fail the test.
broken:
	mkdir -p $(BUILD)/broken
	sed -e 's/module link_receiver_compact/module link_receiver_compact_broken/' \
	  -e "s/loss_if_bad <= bad_count >= 4'd7/loss_if_bad <= bad_count >= 4'd6/" \
	  $(ROOT)/rtl/link/link_receiver_compact.sv > $(BUILD)/broken/link_receiver_compact_broken.sv
	grep -q "bad_count >= 4'd6" $(BUILD)/broken/link_receiver_compact_broken.sv
	$(SIM) -DTB_PAIRS=2 -DBROKEN --top-module link_compact_tb -Mdir $(BUILD)/broken $(RTL) \
	  $(BUILD)/broken/link_receiver_compact_broken.sv link_compact_tb.sv > $(BUILD)/broken/build.log 2>&1
	$(BUILD)/broken/Vlink_compact_tb +seed=1 > $(BUILD)/broken.log 2>&1; \
	grep -E "FAIL|passed" $(BUILD)/broken.log; \
	if grep -qE "^[0-9]+ passed, 0 failed$$" $(BUILD)/broken.log; then echo "broken copy passed"; exit 1; fi
