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

# run_all FILE_LIST, LOG_DIR, EXPECT
# EXPECT pass: every run must end in BENCH PASS. EXPECT fail: every run must end in BENCH FAIL with
# at least one failing start state, so that a run that stopped early is not taken for a found fault.
define run_all
	@mkdir -p $(2)
	@cd $(ROOT) && status=0; for run in $(RUNS); do \
	  period=$${run%%:*}; apb=$${run#*:}; log=$(2)/run_$${period}_$${apb}.log; start=$$(date +%s); \
	  $(SIM_RUN) -f $(1) $(KIT_CELLS) --top $(TOP) --seed 1 +period_ns=$$period +apb_period_ns=$$apb > $$log 2>&1; \
	  took=$$(( $$(date +%s) - start )); \
	  summary="$$(grep -m 1 '^start states that fail' $$log)"; \
	  if [ $(3) = pass ] && tail -n 3 $$log | grep -q '^BENCH PASS'; then \
	    echo "ok    $$period ns, apb_clk $$apb ns: $$summary ($$took s)"; \
	  elif [ $(3) = fail ] && tail -n 3 $$log | grep -q '^BENCH FAIL' && echo "$$summary" | grep -q 'fail in some order: [1-9]'; then \
	    echo "ok    $$period ns, apb_clk $$apb ns fails: $$summary ($$took s)"; \
	  else \
	    grep -m 5 '^FAIL' $$log; tail -n 3 $$log; echo "WRONG $$period ns, apb_clk $$apb ns, expected $(3), see $$log"; status=1; \
	  fi; \
	done; exit $$status
endef

.PHONY: all release21

all:
	$(call run_all,tests/unit/reset_order/files.f,$(BUILD),pass)
	@echo "UNIT PASS"

# The bench against the release 2.1 RTL, which must fail in every run.
release21:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	cd $(ROOT) && git archive $(RELEASE) rtl | tar -x -C $(RELEASE_DIR)
	sed 's|^rtl/|$(RELEASE_DIR)/rtl/|' $(HERE)/files.f > $(RELEASE_DIR)/files.f
	$(call run_all,$(RELEASE_DIR)/files.f,$(RELEASE_DIR),fail)
	@echo "RELEASE 2.1 FAILS AS EXPECTED"
