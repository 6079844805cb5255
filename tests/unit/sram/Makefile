# SRAM wrapper testbench in the four-state simulator and in Verilator, with gates held on purpose

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD ?= $(ROOT)/build/sram/unit
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# the macro and read register gates of each wrapper held open or shut, and one that ignores scan_en
STUCK := g_wrapper[0].g_macro.dut.u_macro_gate:0 g_wrapper[0].g_macro.dut.u_macro_gate:1 \
  g_wrapper[1].g_macro.dut.u_macro_gate:0 g_wrapper[1].g_macro.dut.u_macro_gate:1 \
  g_wrapper[0].g_macro.dut.u_read_gate:0 g_wrapper[1].g_macro.dut.u_read_gate:1 \
  g_wrapper[1].g_macro.dut.u_read_gate:scan

.PHONY: all simulator verilator gates sweep

all: simulator verilator gates
	@echo "UNIT PASS"

simulator:
	@mkdir -p $(BUILD)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/sram/files.f $(KIT_CELLS) --top sram_tb --seed 1 > $(BUILD)/sim.log 2>&1 || true
	@tail -n 3 $(BUILD)/sim.log | grep -q "^BENCH PASS" || { tail -n 20 $(BUILD)/sim.log; echo "UNIT FAIL"; exit 1; }
	@grep "reads, " $(BUILD)/sim.log

$(BUILD)/verilator/Vsram_tb:
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module sram_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/sram/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vsram_tb
	cd $(ROOT) && $(BUILD)/verilator/Vsram_tb > $(BUILD)/verilator_run.log 2>&1 || true
	@grep -v '^- ' $(BUILD)/verilator_run.log | tail -n 1 | grep -q "^BENCH PASS" \
	  || { tail -n 20 $(BUILD)/verilator_run.log; echo "UNIT FAIL"; exit 1; }
	@grep "reads, " $(BUILD)/verilator_run.log

gates: $(BUILD)/verilator/Vsram_tb
	$(call stuck_runs,sram,$(BUILD)/verilator/Vsram_tb,$(STUCK),$(BUILD)/stuck)

# every gate held at 0 and at 1, outside the default run
sweep: $(BUILD)/verilator/Vsram_tb
	$(call stuck_sweep,sram,$(BUILD)/verilator/Vsram_tb,$(BUILD)/sweep,$(SWEEP_JOBS))
