# Smoother unit testbench in the four-state simulator and in Verilator, and a fault run that must fail

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/smoother/unit
SEED ?= 1
BLOCKS ?= 300
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: all vectors simulator verilator fault

all: simulator verilator fault
	@echo "UNIT PASS"

vectors:
	@mkdir -p $(BUILD)
	cd $(ROOT) && python3 tests/unit/smoother/gen_vectors.py $(BUILD)/vectors.hex $(SEED) $(BLOCKS)

simulator: vectors
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/smoother/files.f --top pnt_smoother_tb --seed $(SEED) \
	  +vectors=$(BUILD)/vectors.hex

$(BUILD)/verilator/Vpnt_smoother_tb: vectors
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_smoother_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/smoother/files.f > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_smoother_tb
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/vectors.hex

# one expected result is spoiled on purpose, and the run must fail
fault: $(BUILD)/verilator/Vpnt_smoother_tb
	@cd $(ROOT) && if $(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/vectors.hex +fault \
	  > $(BUILD)/fault.log 2>&1; then echo "fault run passed, so the bench checks nothing"; exit 1; fi
	@grep "BENCH FAIL" $(BUILD)/fault.log
