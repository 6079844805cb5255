# Lane, aligner and reset-sequencer unit testbench in the four-state simulator and in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD ?= $(ROOT)/build/lanes/unit
SEEDS ?= 1 2 3
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# one FIFO word held open and one held shut, seen by the word check and by the port checks alone,
# and one word gate that ignores scan_en
WORD := g_lane[1].u_lane.g_word[5].u_word_gate
STUCK_FILL := $(WORD):1 $(WORD):0
STUCK_SCAN := g_lane[3].u_lane.g_word[12].u_word_gate:scan

# each run must end in BENCH PASS
define expect_pass
	@tail -n 5 $(1) | grep -q "^BENCH PASS" || { tail -n 5 $(1); echo "UNIT FAIL $(1)"; exit 1; }
endef

.PHONY: all simulator verilator gates sweep

all: simulator verilator gates
	@echo "UNIT PASS"

simulator:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/lanes/files.f $(KIT_CELLS) --top lanes_tb --seed 1 +test=all > $(BUILD)/sim_all.log 2>&1 || true
	$(call expect_pass,$(BUILD)/sim_all.log)

$(BUILD)/verilator/Vlanes_tb:
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module lanes_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/lanes/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vlanes_tb
	@for seed in $(SEEDS); do for test in all stopped_clock; do \
	  log=$(BUILD)/v_$${test}_$$seed.log; \
	  (cd $(ROOT) && $(BUILD)/verilator/Vlanes_tb +test=$$test +seed=$$seed > $$log 2>&1); \
	  tail -n 5 $$log | grep -q "^BENCH PASS" || { tail -n 5 $$log; echo "UNIT FAIL $$log"; exit 1; }; \
	done; done

gates: $(BUILD)/verilator/Vlanes_tb
	$(call stuck_runs,nearly_full,$(BUILD)/verilator/Vlanes_tb +test=nearly_full,$(STUCK_FILL),$(BUILD)/stuck)
	$(call stuck_runs,nearly_full_ports,$(BUILD)/verilator/Vlanes_tb +test=nearly_full +no_word_check,$(STUCK_FILL),$(BUILD)/stuck)
	$(call stuck_runs,scan,$(BUILD)/verilator/Vlanes_tb +test=scan,$(STUCK_SCAN),$(BUILD)/stuck)

# every word gate of the four lanes held at 0 and at 1 in the nearly_full run, outside the default run
sweep: $(BUILD)/verilator/Vlanes_tb
	$(call stuck_sweep,lanes,$(BUILD)/verilator/Vlanes_tb +test=nearly_full,$(BUILD)/sweep,$(SWEEP_JOBS))
