# Correlator unit testbenches in the four-state simulator and in Verilator

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/correlator/unit/correlator
SEED ?= 1
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
STORE_FILES := rtl/pnt_clock_gate.sv rtl/pnt_sram_32x46.sv tb/models/fakeram_32x46.v $(KIT_CELLS) \
  tests/unit/correlator/pnt_sram_32x46_tb.sv

.PHONY: all vectors store simulator verilator fault

all: store simulator verilator fault
	@echo "UNIT PASS"

vectors:
	@mkdir -p $(BUILD)
	cd $(ROOT) && python3 tests/unit/correlator/gen_vectors.py $(BUILD)/vectors.hex $(SEED)

# unknown values only show in four states, so the store test runs in the simulator alone
store:
	cd $(ROOT) && $(SIM_RUN) $(STORE_FILES) --top pnt_sram_32x46_tb --seed $(SEED)

simulator: vectors
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/correlator/files.f $(KIT_CELLS) --top pnt_xcorr_tb --seed $(SEED) \
	  +vectors=$(BUILD)/vectors.hex

$(BUILD)/verilator/Vpnt_xcorr_tb: vectors
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_xcorr_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/correlator/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_xcorr_tb
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_xcorr_tb +vectors=$(BUILD)/vectors.hex

# one expected result is spoiled on purpose, and the run must fail
fault: $(BUILD)/verilator/Vpnt_xcorr_tb
	@cd $(ROOT) && if $(BUILD)/verilator/Vpnt_xcorr_tb +vectors=$(BUILD)/vectors.hex +fault \
	  > $(BUILD)/fault.log 2>&1; then echo "fault run passed, so the bench checks nothing"; exit 1; fi
	@grep "BENCH FAIL" $(BUILD)/fault.log
