# Lane, aligner and reset-sequencer unit testbench in the four-state simulator and in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/lanes/unit
SEEDS ?= 1 2 3
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# each run must end in BENCH PASS
define expect_pass
	@tail -n 5 $(1) | grep -q "^BENCH PASS" || { tail -n 5 $(1); echo "UNIT FAIL $(1)"; exit 1; }
endef

.PHONY: all simulator verilator

all: simulator verilator
	@echo "UNIT PASS"

simulator:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/lanes/files.f --top lanes_tb --seed 1 +test=all > $(BUILD)/sim_all.log 2>&1 || true
	$(call expect_pass,$(BUILD)/sim_all.log)

$(BUILD)/verilator/Vlanes_tb:
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module lanes_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/lanes/files.f > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vlanes_tb
	@for seed in $(SEEDS); do for test in all stopped_clock; do \
	  log=$(BUILD)/v_$${test}_$$seed.log; \
	  (cd $(ROOT) && $(BUILD)/verilator/Vlanes_tb +test=$$test +seed=$$seed > $$log 2>&1); \
	  tail -n 5 $$log | grep -q "^BENCH PASS" || { tail -n 5 $$log; echo "UNIT FAIL $$log"; exit 1; }; \
	done; done
