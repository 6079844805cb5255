# Register file unit testbench in the four-state simulator and in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD ?= $(ROOT)/build/registers/unit
TESTS ?= all registers status commit resets scan
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# the snapshot, collected error and smoother setting gates held open or shut, and each ignoring
# scan_en
STUCK := u_snapshot_gate:1 u_snapshot_gate:0 u_pending_gate:1 u_pending_gate:0 u_smoother_gate:1 u_smoother_gate:0 \
  u_snapshot_gate:scan u_pending_gate:scan u_smoother_gate:scan

.PHONY: all simulator verilator gates sweep

all: simulator verilator gates
	@echo "UNIT PASS"

simulator:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/registers/files.f $(KIT_CELLS) --top pnt_regs_tb --seed 1 > $(BUILD)/sim_all.log 2>&1 || true
	@tail -n 5 $(BUILD)/sim_all.log | grep -q "^BENCH PASS" || { tail -n 5 $(BUILD)/sim_all.log; echo "UNIT FAIL"; exit 1; }

$(BUILD)/verilator/Vpnt_regs_tb:
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_regs_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/registers/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_regs_tb
	@for test in $(TESTS); do \
	  log=$(BUILD)/v_$$test.log; \
	  (cd $(ROOT) && $(BUILD)/verilator/Vpnt_regs_tb +test=$$test > $$log 2>&1); \
	  tail -n 5 $$log | grep -q "^BENCH PASS" || { tail -n 5 $$log; echo "UNIT FAIL $$log"; exit 1; }; \
	done

gates: $(BUILD)/verilator/Vpnt_regs_tb
	$(call stuck_runs,registers,$(BUILD)/verilator/Vpnt_regs_tb +test=all,$(STUCK),$(BUILD)/stuck)

# every gate held at 0 and at 1, outside the default run
sweep: $(BUILD)/verilator/Vpnt_regs_tb
	$(call stuck_sweep,registers,$(BUILD)/verilator/Vpnt_regs_tb +test=all,$(BUILD)/sweep,$(SWEEP_JOBS))
