# Smoother unit testbench in the four-state simulator and in Verilator, and a fault run that must fail

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD ?= $(ROOT)/build/smoother/unit
SEED ?= 1
BLOCKS ?= 300
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# state, band sum, temporaries, NOISE_N0, multiplier, divider, measurement and output tag gates held
# open or shut, and one gate that ignores scan_en
FILTER := dut.u_filter
STUCK := $(FILTER).g_state[1].u_p00_gate:1 $(FILTER).g_state[1].u_p00_gate:0 $(FILTER).g_state[2].u_theta_gate:0 \
  $(FILTER).g_state[0].u_step_gate:1 $(FILTER).u_gain_1_gate:1 $(FILTER).u_n0_normal_gate:1 \
  $(FILTER).u_multiplier.g_stage[2].u_stage_gate:1 $(FILTER).u_divider.u_step_gate:0 \
  dut.g_measure[1].u_measure_gate:1 dut.u_block_gate:1 $(FILTER).u_innovation_gate:scan

.PHONY: all vectors simulator verilator fault gates sweep

all: simulator verilator fault gates
	@echo "UNIT PASS"

vectors:
	@mkdir -p $(BUILD)
	cd $(ROOT) && python3 tests/unit/smoother/gen_vectors.py $(BUILD)/vectors.hex $(SEED) $(BLOCKS)

simulator: vectors
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/smoother/files.f $(KIT_CELLS) --top pnt_smoother_tb --seed $(SEED) \
	  +vectors=$(BUILD)/vectors.hex

$(BUILD)/verilator/Vpnt_smoother_tb: vectors
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_smoother_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/smoother/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_smoother_tb
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/vectors.hex

# one expected result is spoiled on purpose, and the run must fail
fault: $(BUILD)/verilator/Vpnt_smoother_tb
	@cd $(ROOT) && if $(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/vectors.hex +fault \
	  > $(BUILD)/fault.log 2>&1; then echo "fault run passed, so the bench checks nothing"; exit 1; fi
	@grep "BENCH FAIL" $(BUILD)/fault.log

gates: $(BUILD)/verilator/Vpnt_smoother_tb
	$(call stuck_runs,smoother,$(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/vectors.hex,$(STUCK),$(BUILD)/stuck)

# every gate of the smoother and its CORDIC held at 0 and at 1, outside the default run
sweep: $(BUILD)/verilator/Vpnt_smoother_tb
	$(call stuck_sweep,smoother,$(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/vectors.hex,$(BUILD)/sweep,$(SWEEP_JOBS))
