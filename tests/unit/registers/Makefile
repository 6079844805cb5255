# Register file unit testbench in the four-state simulator and in Verilator, at both core_clk periods

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD ?= $(ROOT)/build/registers/unit
TESTS ?= all registers status busy lock_lost commit resets scan
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
SOURCES := $(addprefix $(ROOT)/,$(shell cat $(ROOT)/tests/unit/registers/files.f)) $(ROOT)/tests/unit/registers/Makefile

# core_clk periods of the two speed grades, which the testbench rounds to whole picoseconds
# (941 and 842 ps); apb_clk stays at 8 ns
PERIODS_NS ?= 0.94118 0.8421
PERIOD_NS ?= $(firstword $(PERIODS_NS))
RUN_DIR = $(BUILD)/$(PERIOD_NS)
RUN_OPTIONS = +period_ns=$(PERIOD_NS)

# the snapshot, collected error and smoother setting gates held open or shut, and each ignoring
# scan_en
STUCK := u_snapshot_gate:1 u_snapshot_gate:0 u_pending_gate:1 u_pending_gate:0 u_smoother_gate:1 u_smoother_gate:0 \
  u_snapshot_gate:scan u_pending_gate:scan u_smoother_gate:scan

.PHONY: all period simulator verilator gates fault sweep mutant mutant_spoiled

all:
	@for period in $(PERIODS_NS); do \
	  $(MAKE) --no-print-directory period PERIOD_NS=$$period || exit 1; \
	done
	@echo "UNIT PASS"

period: simulator verilator gates fault
	@echo "registers at $(PERIOD_NS) ns: pass"

simulator:
	@mkdir -p $(RUN_DIR)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/registers/files.f $(KIT_CELLS) --top pnt_regs_tb --seed 1 $(RUN_OPTIONS) \
	  > $(RUN_DIR)/sim_all.log 2>&1 || true
	@tail -n 5 $(RUN_DIR)/sim_all.log | grep -q "^BENCH PASS" || { tail -n 5 $(RUN_DIR)/sim_all.log; echo "UNIT FAIL"; exit 1; }
	@echo "simulator +test=all: $$(grep '^[0-9]* checks' $(RUN_DIR)/sim_all.log)"

$(BUILD)/verilator/Vpnt_regs_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_regs_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/registers/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vpnt_regs_tb
	@mkdir -p $(RUN_DIR)
	@for test in $(TESTS); do \
	  log=$(RUN_DIR)/v_$$test.log; \
	  (cd $(ROOT) && $(BUILD)/verilator/Vpnt_regs_tb +test=$$test $(RUN_OPTIONS) > $$log 2>&1); \
	  tail -n 5 $$log | grep -q "^BENCH PASS" || { tail -n 5 $$log; echo "UNIT FAIL $$log"; exit 1; }; \
	  echo "verilator +test=$$test: $$(grep '^[0-9]* checks' $$log)"; \
	done

gates: $(BUILD)/verilator/Vpnt_regs_tb
	$(call stuck_runs,registers,$(BUILD)/verilator/Vpnt_regs_tb +test=all $(RUN_OPTIONS),$(STUCK),$(RUN_DIR)/stuck)

# ERRORS bit 20 held at 0 in the register file, and the lock lost test must fail in both simulators
FAULT := +define+LOCK_LOST_STUCK
FAULT_LOG = $(RUN_DIR)/fault

$(BUILD)/verilator_stuck/Vpnt_regs_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) $(FAULT) --top-module pnt_regs_tb -Mdir $(BUILD)/verilator_stuck \
	  -f tests/unit/registers/files.f $(KIT_CELLS) > $(BUILD)/verilator_stuck.log 2>&1

fault: $(BUILD)/verilator_stuck/Vpnt_regs_tb
	@mkdir -p $(RUN_DIR)
	@cd $(ROOT) && $(SIM_RUN) -f tests/unit/registers/files.f $(KIT_CELLS) $(FAULT) --top pnt_regs_tb --seed 1 \
	  +test=lock_lost $(RUN_OPTIONS) > $(FAULT_LOG)_sim.log 2>&1 || true
	@grep -q "^BENCH FAIL [1-9]" $(FAULT_LOG)_sim.log || { tail -n 5 $(FAULT_LOG)_sim.log; \
	  echo "fault run did not fail in the simulator"; exit 1; }
	@echo "fault in the simulator: $$(grep '^[0-9]* checks' $(FAULT_LOG)_sim.log)"
	@cd $(ROOT) && $(BUILD)/verilator_stuck/Vpnt_regs_tb +test=lock_lost $(RUN_OPTIONS) > $(FAULT_LOG)_verilator.log 2>&1 \
	  && { echo "fault run passed in Verilator"; exit 1; } || true
	@grep -m 1 "Assertion failed" $(FAULT_LOG)_verilator.log || { tail -n 5 $(FAULT_LOG)_verilator.log; \
	  echo "fault run did not fail in Verilator"; exit 1; }

# every gate held at 0 and at 1, outside the default run
sweep: $(BUILD)/verilator/Vpnt_regs_tb
	$(call stuck_sweep,registers,$(BUILD)/verilator/Vpnt_regs_tb +test=all $(RUN_OPTIONS),$(RUN_DIR)/sweep,$(SWEEP_JOBS))

# A mutant is a patch of the RTL, applied to a copy, and the test named for it must fail in both
# simulators with a complaint of its own. The test first passes on the RTL as it is.
MUTANT ?= busy
MUTANT_BUILD ?= $(RUN_DIR)/mutant/$(MUTANT)
MUTANT_PATCH := $(ROOT)/tests/unit/registers/mutants/$(MUTANT).patch
MUTANT_TEST_busy := busy
MUTANT_TEST_comment := busy
MUTANT_TEST := $(MUTANT_TEST_$(MUTANT))

# Verilator stops at the first error, before the verdict, so the error line of the test is what
# counts and a crash is never taken for a caught mutant.
define expect_kill
	@! grep -q "^BENCH PASS" $(1) && grep -q -i "error.* $(MUTANT_TEST): " $(1) \
	  || { tail -n 5 $(1); echo "MUTANT $(MUTANT) NOT CAUGHT in $(1)"; exit 1; }
	@echo "mutant $(MUTANT) caught: $$(grep -m 1 -i "error.* $(MUTANT_TEST): " $(1) | sed 's/.* $(MUTANT_TEST): //')"
endef

define expect_pass
	@tail -n 5 $(1) | grep -q "^BENCH PASS" || { tail -n 5 $(1); echo "UNIT FAIL $(1)"; exit 1; }
	@echo "$(MUTANT_TEST) on the RTL: $$(grep '^[0-9]* checks' $(1))"
endef

mutant: $(BUILD)/verilator/Vpnt_regs_tb
	@test -n "$(MUTANT_TEST)" || { echo "no test named for mutant $(MUTANT)"; exit 1; }
	@test -f $(MUTANT_PATCH) || { echo "no patch $(MUTANT_PATCH)"; exit 1; }
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/registers/files.f $(KIT_CELLS) --top pnt_regs_tb --seed 1 \
	  +test=$(MUTANT_TEST) $(RUN_OPTIONS) > $(MUTANT_BUILD)/rtl_sim.log 2>&1 || true
	$(call expect_pass,$(MUTANT_BUILD)/rtl_sim.log)
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_regs_tb +test=$(MUTANT_TEST) $(RUN_OPTIONS) \
	  > $(MUTANT_BUILD)/rtl_verilator.log 2>&1 || true
	$(call expect_pass,$(MUTANT_BUILD)/rtl_verilator.log)

	cp -r $(ROOT)/rtl $(MUTANT_BUILD)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -d $(MUTANT_BUILD) -p1 < $(MUTANT_PATCH)
	sed 's#^rtl/#$(MUTANT_BUILD)/rtl/#' $(ROOT)/tests/unit/registers/files.f > $(MUTANT_BUILD)/files.f
	cd $(ROOT) && $(SIM_RUN) -f $(MUTANT_BUILD)/files.f $(KIT_CELLS) --top pnt_regs_tb --seed 1 \
	  +test=$(MUTANT_TEST) $(RUN_OPTIONS) > $(MUTANT_BUILD)/sim.log 2>&1 || true
	$(call expect_kill,$(MUTANT_BUILD)/sim.log)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_regs_tb -Mdir $(MUTANT_BUILD)/verilator \
	  -f $(MUTANT_BUILD)/files.f $(KIT_CELLS) > $(MUTANT_BUILD)/verilator.log 2>&1
	cd $(ROOT) && $(MUTANT_BUILD)/verilator/Vpnt_regs_tb +test=$(MUTANT_TEST) $(RUN_OPTIONS) \
	  > $(MUTANT_BUILD)/verilator_run.log 2>&1 || true
	$(call expect_kill,$(MUTANT_BUILD)/verilator_run.log)

# a patch that only changes a comment must be reported as not caught
mutant_spoiled:
	@mkdir -p $(RUN_DIR)
	@if $(MAKE) --no-print-directory mutant MUTANT=comment PERIOD_NS=$(PERIOD_NS) > $(RUN_DIR)/mutant_spoiled.log 2>&1; then \
	  echo "a comment change was reported as a caught mutant"; exit 1; fi
	@grep "NOT CAUGHT" $(RUN_DIR)/mutant_spoiled.log
