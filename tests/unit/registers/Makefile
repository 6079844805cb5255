# Register file unit testbench in the four-state simulator and in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/registers/unit
TESTS ?= all registers status commit resets
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all simulator verilator

all: simulator verilator
	@echo "UNIT PASS"

simulator:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/registers/files.f --top pnt_regs_tb --seed 1 > $(BUILD)/sim_all.log 2>&1 || true
	@tail -n 5 $(BUILD)/sim_all.log | grep -q "^BENCH PASS" || { tail -n 5 $(BUILD)/sim_all.log; echo "UNIT FAIL"; exit 1; }

$(BUILD)/verilator/Vpnt_regs_tb:
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_regs_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/registers/files.f > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_regs_tb
	@for test in $(TESTS); do \
	  log=$(BUILD)/v_$$test.log; \
	  (cd $(ROOT) && $(BUILD)/verilator/Vpnt_regs_tb +test=$$test > $$log 2>&1); \
	  tail -n 5 $$log | grep -q "^BENCH PASS" || { tail -n 5 $$log; echo "UNIT FAIL $$log"; exit 1; }; \
	done
