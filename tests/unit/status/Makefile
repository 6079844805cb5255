# Status transfer unit testbench at both core periods in the four-state simulator and in Verilator,
# and fault runs that must fail

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

HERE := $(ROOT)/tests/unit/status
BUILD ?= $(ROOT)/build/status/unit
PERIODS ?= 0.94118 0.8421
TESTS := cut loss
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
SOURCES := $(addprefix $(ROOT)/,$(shell cat $(HERE)/files.f)) $(HERE)/Makefile

# run_pass COMMAND, LOG, LABEL: the run must end in BENCH PASS, and its summary line is shown
define run_pass
	(cd $(ROOT) && $(1)) > $(2) 2>&1; \
	tail -n 5 $(2) | grep -q "^BENCH PASS" || { tail -n 5 $(2); echo "UNIT FAIL $(2)"; exit 1; }; \
	echo "$(3)$$(grep ' at [0-9]* ps: ' $(2))"
endef

.PHONY: all simulator verilator fault

all: simulator verilator fault
	@echo "UNIT PASS"

simulator:
	@mkdir -p $(BUILD)
	@for period in $(PERIODS); do for test in $(TESTS); do \
	  $(call run_pass,$(SIM_RUN) -f tests/unit/status/files.f $(KIT_CELLS) --top status_tb --seed 1 \
	    +test=$$test +period_ns=$$period,$(BUILD)/sim_$${test}_$$period.log,simulator: ); \
	done; done

$(BUILD)/verilator/Vstatus_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module status_tb -Mdir $(BUILD)/verilator \
	  -f tests/unit/status/files.f $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vstatus_tb
	@for period in $(PERIODS); do for test in $(TESTS); do \
	  $(call run_pass,$(BUILD)/verilator/Vstatus_tb +test=$$test +period_ns=$$period,$(BUILD)/v_$${test}_$$period.log,verilator: ); \
	done; done

# A copy of the status side takes its hold-off from a define. The copy at 32 cycles, as in the RTL,
# must pass, and at 16 cycles it must lose transfers at both periods and also copy too close to a
# load at one of them. The edit looks for the count's top bit, and stops if it is not there twice.
FAULT := $(BUILD)/fault

$(FAULT)/files.f: $(ROOT)/rtl/pnt_regs_status.sv $(HERE)/files.f
	@mkdir -p $(FAULT)
	sed 's/settle\[5\]/(settle >= `STATUS_HOLD_OFF)/g' $< > $(FAULT)/pnt_regs_status.sv
	@test $$(grep -c STATUS_HOLD_OFF $(FAULT)/pnt_regs_status.sv) -eq 2 \
	  || { echo "UNIT FAIL the hold-off count is not settle[5] in two places"; exit 1; }
	sed 's#^rtl/pnt_regs_status.sv#$(FAULT)/pnt_regs_status.sv#' $(HERE)/files.f > $@

$(FAULT)/hold_off_%/Vstatus_tb: $(FAULT)/files.f $(SOURCES)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) +define+STATUS_HOLD_OFF=$* --top-module status_tb -Mdir $(@D) \
	  -f $(FAULT)/files.f $(KIT_CELLS) > $(@D).log 2>&1

# The loss test that requires every snapshot taken before the reset to reach ERRORS, as the
# release 1.2 text had it, must fail on the snapshots that were lost.
fault: $(FAULT)/hold_off_32/Vstatus_tb $(FAULT)/hold_off_16/Vstatus_tb $(BUILD)/verilator/Vstatus_tb
	@for period in $(PERIODS); do \
	  $(call run_pass,$(FAULT)/hold_off_32/Vstatus_tb +test=cut +period_ns=$$period,$(FAULT)/hold_off_32_$$period.log,hold-off 32: ); \
	  log=$(FAULT)/hold_off_16_$$period.log; \
	  if (cd $(ROOT) && $(FAULT)/hold_off_16/Vstatus_tb +test=cut +period_ns=$$period) > $$log 2>&1; then \
	    echo "UNIT FAIL a hold-off of 16 cycles passed at $$period ns, see $$log"; exit 1; fi; \
	  grep -q " [1-9][0-9]* transfers lost" $$log || { tail -n 5 $$log; echo "UNIT FAIL $$log fails otherwise"; exit 1; }; \
	  echo "hold-off 16: $$(grep ' at [0-9]* ps: ' $$log)"; \
	  log=$(FAULT)/require_all_$$period.log; \
	  if (cd $(ROOT) && $(BUILD)/verilator/Vstatus_tb +test=loss +require_all +period_ns=$$period) > $$log 2>&1; then \
	    echo "UNIT FAIL every snapshot was kept at $$period ns, see $$log"; exit 1; fi; \
	  grep -q "is not in ERRORS" $$log || { tail -n 5 $$log; echo "UNIT FAIL $$log fails otherwise"; exit 1; }; \
	  echo "every snapshot required at $$period ns: $$(grep '^loss: .* void trials' $$log | sed 's/^loss: //')"; \
	done
	@cat $(FAULT)/hold_off_16_*.log | grep -q " [1-9][0-9]* copies too close" \
	  || { echo "UNIT FAIL a hold-off of 16 cycles gave no copy too close to a load"; exit 1; }
