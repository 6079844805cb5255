# CORDIC unit testbench in the four-state simulator and in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD ?= $(ROOT)/build/correlator/unit/cordic
SEED ?= 1
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# x and y, z, the vectoring results and the rotation results, each held open or shut, and one
# gate that ignores scan_en
STUCK := u_vector_gate:1 u_vector_gate:0 u_angle_gate:1 u_angle_gate:0 u_measure_gate:1 u_measure_gate:0 \
  u_coefficient_gate:1 u_coefficient_gate:0 u_angle_gate:scan

.PHONY: all vectors simulator verilator fault gates sweep

all: simulator verilator fault gates
	@echo "UNIT PASS"

vectors:
	@mkdir -p $(BUILD)
	cd $(ROOT) && python3 tests/unit/cordic/gen_vectors.py $(BUILD)/vectors.hex $(SEED)

simulator: vectors
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/cordic/files.f $(KIT_CELLS) --top pnt_cordic_tb --seed $(SEED) \
	  +vectors=$(BUILD)/vectors.hex

$(BUILD)/verilator/Vpnt_cordic_tb: vectors
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_cordic_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/cordic/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_cordic_tb
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_cordic_tb +vectors=$(BUILD)/vectors.hex

# one expected result is spoiled on purpose, and the run must fail
fault: $(BUILD)/verilator/Vpnt_cordic_tb
	@cd $(ROOT) && if $(BUILD)/verilator/Vpnt_cordic_tb +vectors=$(BUILD)/vectors.hex +fault \
	  > $(BUILD)/fault.log 2>&1; then echo "fault run passed, so the bench checks nothing"; exit 1; fi
	@grep "BENCH FAIL" $(BUILD)/fault.log

gates: $(BUILD)/verilator/Vpnt_cordic_tb
	$(call stuck_runs,cordic,$(BUILD)/verilator/Vpnt_cordic_tb +vectors=$(BUILD)/vectors.hex,$(STUCK),$(BUILD)/stuck)

# every gate held at 0 and at 1, outside the default run
sweep: $(BUILD)/verilator/Vpnt_cordic_tb
	$(call stuck_sweep,cordic,$(BUILD)/verilator/Vpnt_cordic_tb +vectors=$(BUILD)/vectors.hex,$(BUILD)/sweep,$(SWEEP_JOBS))
