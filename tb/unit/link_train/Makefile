# Shared training engine with the left side's link monitors: make -C tb/unit/link_train test
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/train/tb
JOBS ?= 2

RTL := $(addprefix $(ROOT)/,rtl/pkg/ztrig_pkg.sv rtl/link/link_pkg.sv rtl/common/tmr_vote.sv rtl/common/tmr_copy.sv \
  rtl/common/tmr_toggle_register.sv rtl/common/tmr_load_register.sv \
  rtl/link/link_pair_monitor.sv rtl/link/link_monitor.sv rtl/link/link_training_engine.sv)
SIM := verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/tb/unit/link
# s runs sweep 16 points of 8 frames, c runs 9 points of 12 frames as in the link testbench, and
# f runs the full sweep at the reset values with sharp eye edges
RUNS := s1 s2 s3 s4 c5 c6 f7
COARSE := +frames_per_tap=12 +tap_step=15
FULL := +frames_per_tap=16 +tap_step=1 +noise_taps=0

.PHONY: test lint broken

lint:
	verilator --lint-only -Wall lint.vlt --top-module link_training_engine -GLINKS=9 $(RTL)
	for pairs in 1 2 3; do \
	  verilator --lint-only -Wall -GPAIRS=$$pairs lint.vlt --top-module link_monitor $(RTL) || exit 1; \
	done
	yosys -q -p "read_slang $(RTL) --top link_training_engine"
	yosys -q -p "read_slang $(RTL) -G PAIRS=3 --top link_monitor"

$(BUILD)/Vlink_train_tb: link_train_tb.sv $(RTL) $(ROOT)/tb/unit/link/link_stimulus.svh
	mkdir -p $(BUILD)
	$(SIM) --top-module link_train_tb -Mdir $(BUILD) $(RTL) link_train_tb.sv > $(BUILD)/build.log 2>&1

# Every run must end with its own "N passed, N failed" line. A failed build, a missing line, a
# crash or a time-out counts as a failure.
test:
	mkdir -p $(BUILD)
	rm -f $(foreach run,$(RUNS),$(BUILD)/$(run).log)
	-$(MAKE) $(BUILD)/Vlink_train_tb
	@passed=0; failed=0; \
	for run in $(RUNS); do \
	  seed=$${run#?}; log=$(BUILD)/$$run.log; \
	  case $$run in c*) settings="$(COARSE)";; f*) settings="$(FULL)";; *) settings="";; esac; \
	  if [ -x $(BUILD)/Vlink_train_tb ]; then \
	    timeout 900 $(BUILD)/Vlink_train_tb +seed=$$seed $$settings > $$log 2>&1; \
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

# A copy whose queue pointer never moves on after a turn keeps retrying the dead link, a copy
# without the timing link's priority serves link 0 first, and a copy without the probes keeps the
# coarse middle of each run. All three must fail the test.
broken:
	mkdir -p $(BUILD)/broken
	for fault in pointer priority probes; do \
	  case $$fault in \
	    pointer) edit='s/|| (finish_done \&\& link_now == pointer)//';; \
	    priority) edit='s/if (take_timing)/if (1'"'"'b0)/';; \
	    probes) edit='s/assign refine_wanted = centring_now \&\& !refining_now;/assign refine_wanted = 1'"'"'b0;/';; \
	  esac; \
	  sed -e "$$edit" $(ROOT)/rtl/link/link_training_engine.sv > $(BUILD)/broken/link_training_engine.sv; \
	  if cmp -s $(ROOT)/rtl/link/link_training_engine.sv $(BUILD)/broken/link_training_engine.sv; then \
	    echo "broken $$fault: the edit did not apply"; exit 1; fi; \
	  $(SIM) --top-module link_train_tb -Mdir $(BUILD)/broken/$$fault $(filter-out %/link_training_engine.sv,$(RTL)) \
	    $(BUILD)/broken/link_training_engine.sv link_train_tb.sv > $(BUILD)/broken/$$fault.build.log 2>&1 || exit 1; \
	  timeout 900 $(BUILD)/broken/$$fault/Vlink_train_tb +seed=1 > $(BUILD)/broken/$$fault.log 2>&1; \
	  echo "broken $$fault:"; grep -E "FAIL|passed" $(BUILD)/broken/$$fault.log | head -5; \
	  if grep -qE "^[0-9]+ passed, 0 failed$$" $(BUILD)/broken/$$fault.log; then echo "broken $$fault copy passed"; exit 1; fi; \
	  grep -qE "^[0-9]+ passed, [0-9]+ failed$$" $(BUILD)/broken/$$fault.log || exit 1; \
	done
