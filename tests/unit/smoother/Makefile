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

.PHONY: all vectors simulator verilator zero_count reset_start fault gates sweep mutant mutant_spoiled

all: simulator verilator zero_count reset_start fault gates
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

# strong correlations with no bins, which must all be skipped
zero_count: $(BUILD)/verilator/Vpnt_smoother_tb
	cd $(ROOT) && python3 tests/unit/smoother/gen_vectors.py --case zero_count $(BUILD)/zero_count.hex $(SEED)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/smoother/files.f $(KIT_CELLS) --top pnt_smoother_tb --seed $(SEED) \
	  +vectors=$(BUILD)/zero_count.hex +test=zero_count
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/zero_count.hex +test=zero_count

# blocks taken in the first cycles out of a reset
reset_start: $(BUILD)/verilator/Vpnt_smoother_tb
	cd $(ROOT) && python3 tests/unit/smoother/gen_vectors.py --case reset_start $(BUILD)/reset_start.hex $(SEED)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/smoother/files.f $(KIT_CELLS) --top pnt_smoother_tb --seed $(SEED) \
	  +vectors=$(BUILD)/reset_start.hex +test=reset_start
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_smoother_tb +vectors=$(BUILD)/reset_start.hex +test=reset_start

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

# A mutant is a patch of the RTL, applied to a copy, and the run named for it must fail in both
# simulators with the bench's verdict. The run first passes on the RTL as it is. The RTL's own
# assertions are off in the mutant's runs, as in the sign-off's, so that the bench does the catching.
MUTANT ?= 108
MUTANT_BUILD ?= $(ROOT)/build/mutant-tests/smoother/$(MUTANT)
MUTANT_PATCH := $(ROOT)/tests/unit/smoother/mutants/$(MUTANT).patch
MUTANT_TEST_108 := zero_count
MUTANT_TEST_23 := reset_start
MUTANT_TEST_comment := zero_count
MUTANT_TEST := $(MUTANT_TEST_$(MUTANT))
MUTANT_RUN := +vectors=$(BUILD)/$(MUTANT_TEST).hex +test=$(MUTANT_TEST) +no_rtl_assertions

define expect_kill
	@grep -q "^BENCH FAIL [0-9]* errors" $(1) || { tail -n 5 $(1); echo "MUTANT $(MUTANT) NOT CAUGHT in $(1)"; exit 1; }
	@echo "mutant $(MUTANT) caught: $$(grep -c '^BENCH FAIL cycle' $(1)) complaints, the first $$(grep -m 1 '^BENCH FAIL cycle' $(1))"
endef

mutant: $(MUTANT_TEST)
	@test -n "$(MUTANT_TEST)" || { echo "no test named for mutant $(MUTANT)"; exit 1; }
	@test -f $(MUTANT_PATCH) || { echo "no patch $(MUTANT_PATCH)"; exit 1; }
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)
	cp -r $(ROOT)/rtl $(MUTANT_BUILD)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -d $(MUTANT_BUILD) -p1 < $(MUTANT_PATCH)
	sed 's#^rtl/#$(MUTANT_BUILD)/rtl/#' $(ROOT)/tests/unit/smoother/files.f > $(MUTANT_BUILD)/files.f
	cd $(ROOT) && $(SIM_RUN) -f $(MUTANT_BUILD)/files.f $(KIT_CELLS) --top pnt_smoother_tb --seed $(SEED) $(MUTANT_RUN) \
	  > $(MUTANT_BUILD)/sim.log 2>&1 || true
	$(call expect_kill,$(MUTANT_BUILD)/sim.log)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_smoother_tb -Mdir $(MUTANT_BUILD)/verilator \
	  -f $(MUTANT_BUILD)/files.f $(KIT_CELLS) > $(MUTANT_BUILD)/verilator.log 2>&1
	cd $(ROOT) && $(MUTANT_BUILD)/verilator/Vpnt_smoother_tb $(MUTANT_RUN) > $(MUTANT_BUILD)/verilator_run.log 2>&1 || true
	$(call expect_kill,$(MUTANT_BUILD)/verilator_run.log)

# a patch that only changes a comment must be reported as not caught
mutant_spoiled:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory mutant MUTANT=comment > $(BUILD)/mutant_spoiled.log 2>&1; then \
	  echo "a comment change was reported as a caught mutant"; exit 1; fi
	@grep "NOT CAUGHT" $(BUILD)/mutant_spoiled.log
