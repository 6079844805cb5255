# CORDIC unit testbench in the four-state simulator and in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/correlator/unit/cordic
SEED ?= 1
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all vectors simulator verilator fault

all: simulator verilator fault
	@echo "UNIT PASS"

vectors:
	@mkdir -p $(BUILD)
	cd $(ROOT) && python3 tests/unit/cordic/gen_vectors.py $(BUILD)/vectors.hex $(SEED)

simulator: vectors
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/cordic/files.f --top pnt_cordic_tb --seed $(SEED) \
	  +vectors=$(BUILD)/vectors.hex

$(BUILD)/verilator/Vpnt_cordic_tb: vectors
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_cordic_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/cordic/files.f > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_cordic_tb
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_cordic_tb +vectors=$(BUILD)/vectors.hex

# one expected result is spoiled on purpose, and the run must fail
fault: $(BUILD)/verilator/Vpnt_cordic_tb
	@cd $(ROOT) && if $(BUILD)/verilator/Vpnt_cordic_tb +vectors=$(BUILD)/vectors.hex +fault \
	  > $(BUILD)/fault.log 2>&1; then echo "fault run passed, so the bench checks nothing"; exit 1; fi
	@grep "BENCH FAIL" $(BUILD)/fault.log
