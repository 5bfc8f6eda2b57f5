# Link unit tests, run from the checkout root: make -f tb/unit/link/link.mk link-lint link-test
LINK_BUILD ?= build/link2
LINK_PRIMITIVES ?= sim/primitives
LINK_JOBS ?= 2
LINK_COMMON := $(addprefix rtl/common/,kept_register.sv tmr_vote.sv tmr_copy.sv tmr_register.sv tmr_toggle_register.sv tmr_load_register.sv tmr_increment_register.sv \
  tmr_modulo_counter.sv tmr_modulo_ahead.sv tmr_frame_counter.sv)
LINK_RTL := rtl/pkg/ztrig_pkg.sv $(LINK_COMMON) rtl/link/link_pkg.sv \
  $(filter-out rtl/link/link_pkg.sv,$(sort $(wildcard rtl/link/*.sv)))
LINK_SIM := verilator --binary --timing -j $(LINK_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Itb/unit/link -y $(LINK_PRIMITIVES)
LINK_LINT := verilator --lint-only -Wall --timescale 1ns/1ps tb/unit/link/lint.vlt -y $(LINK_PRIMITIVES) $(LINK_RTL)
# transmit seeds 19, 3, 1, 15 and 36 give timing leads of 14, 15, 16, 17 and 18 bits
LINK_TX_SEEDS := 1 2 3 15 19 36
LINK_LOGS := ring $(addprefix tx,$(LINK_TX_SEEDS)) rx1 rx2

.PHONY: link-lint link-test link-ring link-tx link-rx

# Verilator -Wall, then elaboration by the synthesis front end, which rejects some constructs
# that Verilator accepts
LINK_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

link-lint:
	$(LINK_LINT) --top-module link_rx_all
	$(LINK_LINT) --top-module link_tx
	yosys -q -p "read_slang -v $(LINK_CELLS) $(LINK_RTL) --top link_rx_all"
	yosys -q -p "read_slang -v $(LINK_CELLS) $(LINK_RTL) --top link_tx"

link-ring:
	mkdir -p $(LINK_BUILD)/ring
	$(LINK_SIM) --top-module link_ring_tb -Mdir $(LINK_BUILD)/ring rtl/common/tmr_vote.sv rtl/common/tmr_copy.sv \
	  rtl/common/tmr_modulo_counter.sv rtl/link/link_ring.sv \
	  tb/unit/link/link_ring_tb.sv > $(LINK_BUILD)/ring/build.log 2>&1
	-$(LINK_BUILD)/ring/Vlink_ring_tb > $(LINK_BUILD)/ring.log 2>&1

link-tx:
	mkdir -p $(LINK_BUILD)/tx
	$(LINK_SIM) --top-module link_tx_tb -Mdir $(LINK_BUILD)/tx $(LINK_RTL) tb/unit/link/link_tx_tb.sv \
	  > $(LINK_BUILD)/tx/build.log 2>&1
	-for seed in $(LINK_TX_SEEDS); do $(LINK_BUILD)/tx/Vlink_tx_tb +seed=$$seed > $(LINK_BUILD)/tx$$seed.log 2>&1; done

link-rx:
	mkdir -p $(LINK_BUILD)/rx
	$(LINK_SIM) --top-module link_rx_tb -Mdir $(LINK_BUILD)/rx $(LINK_RTL) tb/unit/link/link_rx_tb.sv \
	  > $(LINK_BUILD)/rx/build.log 2>&1
	-for seed in 1 2; do $(LINK_BUILD)/rx/Vlink_rx_tb +seed=$$seed > $(LINK_BUILD)/rx$$seed.log 2>&1; done

# Every run must end with its own "N passed, N failed" line. A failed build, a missing log or
# line, a crash or a time-out counts as a failure.
link-test:
	rm -f $(foreach log,$(LINK_LOGS),$(LINK_BUILD)/$(log).log)
	-$(MAKE) -k -f tb/unit/link/link.mk link-ring link-tx link-rx LINK_BUILD=$(LINK_BUILD)
	@passed=0; failed=0; \
	for log in $(LINK_LOGS); do \
	  file=$(LINK_BUILD)/$$log.log; \
	  grep -h "FAIL" $$file 2>/dev/null | sed "s/^/$$log: /"; \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$file 2>/dev/null | tail -1); \
	  if [ -z "$$result" ]; then \
	    echo "$$log: FAIL, no result line in $$file"; failed=$$((failed + 1)); \
	  else \
	    echo "$$log: $$result"; \
	    passed=$$((passed + $${result%% passed*})); \
	    failed=$$((failed + $$(echo "$$result" | sed -E 's/.*, ([0-9]+) failed/\1/'))); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
