# Power-up order of the two resets from every start state of the APB side, at both core_clk periods

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

HERE := $(ROOT)/tests/unit/reset_order
BUILD ?= $(ROOT)/build/reset_order/unit
TOP := pnt_reset_order_tb

# core_clk and apb_clk periods in ns: both grades at 125 MHz, then each grade at its slowest
# apb_clk (70 MHz at 1.0625 GHz, 78 MHz at 1.1875 GHz)
RUNS ?= 0.94118:8 0.8421:8 0.94118:14.2857 0.8421:12.8205

# release 2.1, whose fault the bench must find
RELEASE ?= 4f8fe09
RELEASE_DIR = $(BUILD)/release21

# run_all FILE_LIST, LOG_DIR, EXPECT, OPTIONS, RUN_LIST
# EXPECT pass: every run must end in BENCH PASS. EXPECT fail: every run must end in BENCH FAIL with
# at least one start state that fails a settings check, so that a run that stopped early, or one
# that fails only on the length of the core reset, is not taken for the fault that the bench seeks.
# EXPECT caught: every run must end in BENCH FAIL with at least one failing power-up.
define run_all
	@mkdir -p $(2)
	@cd $(ROOT) && status=0; for run in $(5); do \
	  period=$${run%%:*}; apb=$${run#*:}; log=$(2)/run_$${period}_$${apb}.log; start=$$(date +%s); \
	  $(SIM_RUN) $(4) -f $(1) $(KIT_CELLS) --top $(TOP) --seed 1 +period_ns=$$period +apb_period_ns=$$apb > $$log 2>&1; \
	  took=$$(( $$(date +%s) - start )); \
	  settings="$$(grep -m 1 '^start states that fail a settings check' $$log)"; \
	  release="$$(grep '^first core_clk edge out of reset' $$log | sed 's/.*apb_rst_n: //' | paste -s -d ',' -)"; \
	  if [ $(3) = pass ] && tail -n 3 $$log | grep -q '^BENCH PASS'; then \
	    echo "ok    $$period ns, apb_clk $$apb ns: $$settings, out of reset at $$release ($$took s)"; \
	  elif [ $(3) = fail ] && tail -n 3 $$log | grep -q '^BENCH FAIL' && echo "$$settings" | grep -q 'check: [1-9]'; then \
	    echo "ok    $$period ns, apb_clk $$apb ns fails: $$settings, out of reset at $$release ($$took s)"; \
	  elif [ $(3) = caught ] && tail -n 3 $$log | grep -q '^BENCH FAIL' && grep -q '^FAIL start state' $$log; then \
	    echo "ok    $$period ns, apb_clk $$apb ns fails: $$settings, out of reset at $$release ($$took s)"; \
	    echo "mutant $(MUTANT) caught, the first failure: $$(grep -m 1 '^FAIL start state' $$log | sed 's/.* edges: //')"; \
	  elif [ $(3) = caught ]; then \
	    tail -n 3 $$log; echo "MUTANT $(MUTANT) NOT CAUGHT in $$log"; status=1; \
	  else \
	    grep -m 5 '^FAIL' $$log; tail -n 3 $$log; echo "WRONG $$period ns, apb_clk $$apb ns, expected $(3), see $$log"; status=1; \
	  fi; \
	done; exit $$status
endef

.PHONY: all release21 mutant mutant_spoiled

all:
	$(call run_all,tests/unit/reset_order/files.f,$(BUILD),pass,,$(RUNS))
	@echo "UNIT PASS"

# The bench against the release 2.1 RTL, which must fail in every run. That RTL has no core flops
# on the APB reset pin, so the bench leaves their start states out.
release21:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	cd $(ROOT) && git archive $(RELEASE) rtl | tar -x -C $(RELEASE_DIR)
	sed 's|^rtl/|$(RELEASE_DIR)/rtl/|' $(HERE)/files.f > $(RELEASE_DIR)/files.f
	$(call run_all,$(RELEASE_DIR)/files.f,$(RELEASE_DIR),fail,-D NO_APB_RESET_WAIT,$(RUNS))
	@echo "RELEASE 2.1 FAILS AS EXPECTED"

# A mutant is a patch of the RTL, applied to a copy, and the run named for it must end in BENCH FAIL
# with a failing power-up. The run first passes on the RTL as it is.
MUTANT ?= 7
MUTANT_BUILD ?= $(ROOT)/build/mutant-tests/reset_order/$(MUTANT)
MUTANT_PATCH := $(HERE)/mutants/$(MUTANT).patch
MUTANT_RUN_7 := 0.94118:8
MUTANT_RUN_comment := 0.94118:8
MUTANT_RUN := $(MUTANT_RUN_$(MUTANT))

mutant:
	@test -n "$(MUTANT_RUN)" || { echo "no run named for mutant $(MUTANT)"; exit 1; }
	@test -f $(MUTANT_PATCH) || { echo "no patch $(MUTANT_PATCH)"; exit 1; }
	$(call run_all,tests/unit/reset_order/files.f,$(BUILD),pass,,$(MUTANT_RUN))
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)
	cp -r $(ROOT)/rtl $(MUTANT_BUILD)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -d $(MUTANT_BUILD) -p1 < $(MUTANT_PATCH)
	sed 's|^rtl/|$(MUTANT_BUILD)/rtl/|' $(HERE)/files.f > $(MUTANT_BUILD)/files.f
	$(call run_all,$(MUTANT_BUILD)/files.f,$(MUTANT_BUILD),caught,,$(MUTANT_RUN))

# a patch that only changes a comment must be reported as not caught
mutant_spoiled:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory mutant MUTANT=comment > $(BUILD)/mutant_spoiled.log 2>&1; then \
	  echo "a comment change was reported as a caught mutant"; exit 1; fi
	@grep "NOT CAUGHT" $(BUILD)/mutant_spoiled.log
