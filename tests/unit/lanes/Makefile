# Lane, aligner and reset-sequencer unit testbench in the four-state simulator and in Verilator, at
# both core_clk periods

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD ?= $(ROOT)/build/lanes/unit
SEEDS ?= 1 2 3
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# The RTL under test: rtl/, or a patched copy such as the ECO's. RTL with the lane start fix has a
# clock gate for each lane's edge count and for each lane's reset sequencer, whose scan enable the
# testbench drives, and the scan test then counts 72 gates instead of 64.
RTL_DIR ?= $(ROOT)/rtl
RTL_DEFINES := $(if $(shell grep -l u_start_gate $(RTL_DIR)/pnt_rx_lane.sv 2>/dev/null),+define+PNT_LANE_START_GATES)
RUN_FILES := $(BUILD)/files.f
SOURCES := $(wildcard $(RTL_DIR)/*.sv) $(ROOT)/tests/unit/probes/gate_probe.sv $(ROOT)/tests/unit/lanes/lanes_tb.sv \
  $(ROOT)/tests/unit/lanes/Makefile $(RUN_FILES)

# core_clk and the forwarded clocks of the two speed grades, which the testbench rounds to whole
# picoseconds (941 and 842 ps); apb_clk stays at 8 ns
PERIODS ?= 0.94118 0.8421
PERIOD_NS ?= $(firstword $(PERIODS))
PERIOD_PS = $(shell awk 'BEGIN { printf "%d", $(PERIOD_NS) * 1000 + 0.5 }')
RUN_DIR = $(BUILD)/$(PERIOD_NS)
RUN_OPTIONS = +period_ns=$(PERIOD_NS)

# one FIFO word held open and one held shut, seen by the word check and by the port checks alone,
# and one word gate that ignores scan_en
WORD := g_lane[1].u_lane.g_word[5].u_word_gate
STUCK_FILL := $(WORD):1 $(WORD):0
STUCK_SCAN := g_lane[3].u_lane.g_word[12].u_word_gate:scan
# with the lane start fix: an edge count's gate and a sequencer's gate held open, and a sequencer's
# gate that ignores scan_en
STUCK_START := g_lane[2].u_lane.u_start_gate:1 u_reset.g_lane[1].u_sequencer.u_gate:1 \
  u_reset.g_lane[0].u_sequencer.u_gate:scan

# Each run must end in BENCH PASS, and at the period asked for, so that a binary built before the
# testbench took the period cannot pass at the faster grade unseen.
define pass_check
	tail -n 5 $(1) | grep -q "^BENCH PASS" || { tail -n 5 $(1); echo "UNIT FAIL $(1)"; exit 1; }; \
	grep -q ": core_clk period $(PERIOD_PS) ps$$" $(1) || { echo "UNIT FAIL $(1) did not run at $(PERIOD_PS) ps"; exit 1; }
endef

.PHONY: all period simulator verilator gates sweep starve mutant mutant_spoiled late_clock late_clock_period \
  late_clock_unfixed

all:
	@for period in $(PERIODS); do \
	  $(MAKE) --no-print-directory period PERIOD_NS=$$period || exit 1; \
	done
	@echo "UNIT PASS"

period: simulator verilator gates
	@echo "lanes at $(PERIOD_NS) ns: pass"

simulator:
	@mkdir -p $(RUN_DIR)
	cd $(ROOT) && $(SIM_RUN) -f $(RUN_FILES) $(RTL_DEFINES) $(KIT_CELLS) --top lanes_tb --seed 1 +test=all $(RUN_OPTIONS) \
	  > $(RUN_DIR)/sim_all.log 2>&1 || true
	@$(call pass_check,$(RUN_DIR)/sim_all.log)
	@echo "simulator +test=all: $$(grep '^all: lock came' $(RUN_DIR)/sim_all.log | sed 's/^all: //')"

$(RUN_FILES): FORCE
	@mkdir -p $(BUILD)
	@sed 's#^rtl/#$(RTL_DIR)/#' $(ROOT)/tests/unit/lanes/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

simulator starve: $(RUN_FILES)

$(BUILD)/verilator/Vlanes_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) $(RTL_DEFINES) --top-module lanes_tb -Mdir $(BUILD)/verilator \
	  -f $(RUN_FILES) $(KIT_CELLS) > $(BUILD)/verilator.log 2>&1

verilator: $(BUILD)/verilator/Vlanes_tb
	@mkdir -p $(RUN_DIR)
	@for seed in $(SEEDS); do for test in all stopped_clock; do \
	  log=$(RUN_DIR)/v_$${test}_$$seed.log; \
	  (cd $(ROOT) && $(BUILD)/verilator/Vlanes_tb +test=$$test +seed=$$seed $(RUN_OPTIONS) > $$log 2>&1); \
	  $(call pass_check,$$log); \
	  echo "verilator +test=$$test +seed=$$seed: $$(grep "^$$test: lock came" $$log | sed "s/^$$test: //")"; \
	done; done

gates: $(BUILD)/verilator/Vlanes_tb
	$(call stuck_runs,nearly_full,$(BUILD)/verilator/Vlanes_tb +test=nearly_full $(RUN_OPTIONS),$(STUCK_FILL),$(RUN_DIR)/stuck)
	$(call stuck_runs,nearly_full_ports,$(BUILD)/verilator/Vlanes_tb +test=nearly_full +no_word_check $(RUN_OPTIONS),$(STUCK_FILL),$(RUN_DIR)/stuck)
	$(call stuck_runs,scan,$(BUILD)/verilator/Vlanes_tb +test=scan $(RUN_OPTIONS),$(STUCK_SCAN)$(if $(RTL_DEFINES), $(STUCK_START)),$(RUN_DIR)/stuck)

# every word gate of the four lanes held at 0 and at 1 in the nearly_full run, outside the default run
sweep: $(BUILD)/verilator/Vlanes_tb
	$(call stuck_sweep,lanes,$(BUILD)/verilator/Vlanes_tb +test=nearly_full $(RUN_OPTIONS),$(RUN_DIR)/sweep,$(SWEEP_JOBS))

# starvation alone, in both simulators
starve: $(BUILD)/verilator/Vlanes_tb
	@mkdir -p $(RUN_DIR)
	cd $(ROOT) && $(SIM_RUN) -f $(RUN_FILES) $(RTL_DEFINES) $(KIT_CELLS) --top lanes_tb --seed 1 +test=starve $(RUN_OPTIONS) \
	  > $(RUN_DIR)/sim_starve.log 2>&1 || true
	@$(call pass_check,$(RUN_DIR)/sim_starve.log)
	@for seed in $(SEEDS); do log=$(RUN_DIR)/v_starve_$$seed.log; \
	  (cd $(ROOT) && $(BUILD)/verilator/Vlanes_tb +test=starve +seed=$$seed $(RUN_OPTIONS) > $$log 2>&1); \
	  $(call pass_check,$$log); \
	done

# A mutant is a patch of the RTL, applied to a copy, and the run named for it must fail in both
# simulators with a complaint of the bench. The run first passes on the RTL as it is.
MUTANT ?= 111
MUTANT_BUILD ?= $(ROOT)/build/mutant-tests/lanes/$(MUTANT)
MUTANT_PATCH := $(ROOT)/tests/unit/lanes/mutants/$(MUTANT).patch
MUTANT_TEST_111 := starve
MUTANT_TEST_comment := starve
MUTANT_TEST := $(MUTANT_TEST_$(MUTANT))

# Each run must stop on an error of its test. Verilator stops at the first one, before the
# verdict, so the error line is what counts and a crash is never taken for a caught mutant.
define expect_kill
	@! grep -q "^BENCH PASS" $(1) && grep -q -i "error.* $(MUTANT_TEST): " $(1) \
	  || { tail -n 5 $(1); echo "MUTANT $(MUTANT) NOT CAUGHT in $(1)"; exit 1; }
	@echo "mutant $(MUTANT) caught: $$(grep -m 1 -i "error.* $(MUTANT_TEST): " $(1) | sed 's/.* $(MUTANT_TEST): //')"
endef

mutant: starve
	@test -n "$(MUTANT_TEST)" || { echo "no test named for mutant $(MUTANT)"; exit 1; }
	@test -f $(MUTANT_PATCH) || { echo "no patch $(MUTANT_PATCH)"; exit 1; }
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)
	cp -r $(ROOT)/rtl $(MUTANT_BUILD)/rtl
	patch --fuzz=0 --no-backup-if-mismatch -d $(MUTANT_BUILD) -p1 < $(MUTANT_PATCH)
	sed 's#^rtl/#$(MUTANT_BUILD)/rtl/#' $(ROOT)/tests/unit/lanes/files.f > $(MUTANT_BUILD)/files.f
	cd $(ROOT) && $(SIM_RUN) -f $(MUTANT_BUILD)/files.f $(KIT_CELLS) --top lanes_tb --seed 1 +test=$(MUTANT_TEST) \
	  $(RUN_OPTIONS) > $(MUTANT_BUILD)/sim.log 2>&1 || true
	$(call expect_kill,$(MUTANT_BUILD)/sim.log)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module lanes_tb -Mdir $(MUTANT_BUILD)/verilator \
	  -f $(MUTANT_BUILD)/files.f $(KIT_CELLS) > $(MUTANT_BUILD)/verilator.log 2>&1
	cd $(ROOT) && $(MUTANT_BUILD)/verilator/Vlanes_tb +test=$(MUTANT_TEST) +seed=1 $(RUN_OPTIONS) > $(MUTANT_BUILD)/verilator_run.log 2>&1 || true
	$(call expect_kill,$(MUTANT_BUILD)/verilator_run.log)

# a patch that only changes a comment must be reported as not caught
mutant_spoiled:
	@mkdir -p $(RUN_DIR)
	@if $(MAKE) --no-print-directory mutant MUTANT=comment PERIOD_NS=$(PERIOD_NS) > $(RUN_DIR)/mutant_spoiled.log 2>&1; then \
	  echo "a comment change was reported as a caught mutant"; exit 1; fi
	@grep "NOT CAUGHT" $(RUN_DIR)/mutant_spoiled.log

# Forwarded clocks that start long after the core reset, on the RTL in RTL_DIR, so that a patched
# copy can be run. Each period runs the forced power-up state in both simulators, then LATE_SEEDS
# random power-up states in Verilator. With LATE_EXPECT=fault every run must instead stop on an
# error of the bench, which is how late_clock_unfixed shows the fault of the RTL as it is.
LATE_BUILD ?= $(BUILD)/late_clock
LATE_SEEDS ?= $(shell seq 1 40)
LATE_EXPECT ?= pass
# lane 0's clock gives two edges and pauses for this many core cycles before it runs
LATE_GAP ?= 8
LATE_RUN_DIR = $(LATE_BUILD)/$(PERIOD_NS)
LATE_SOURCES := $(wildcard $(RTL_DIR)/*.sv) $(ROOT)/tests/unit/probes/gate_probe.sv \
  $(ROOT)/tests/unit/lanes/lanes_tb.sv $(ROOT)/tests/unit/lanes/Makefile

# The random build starts some kit cell pins away from their drivers until the driver first changes,
# which can open a word gate that the RTL holds shut, so the word check is left out of those runs.
LATE_RANDOM = +test=late_clock +random_start +no_word_check +verilator+rand+reset+2

# late_verdict LOG: the run passed at the period asked for, or with LATE_EXPECT=fault, it stopped on
# an error line of the late_clock run, not on a crash or on a forced state that did not hold
define late_verdict
	if [ "$(LATE_EXPECT)" = fault ]; then \
	  ! grep -q "^BENCH PASS" $(1) && grep -q -i "error.* late_clock: " $(1) && ! grep -q "forced power-up" $(1) \
	    || { tail -n 5 $(1); echo "LATE CLOCK FAULT NOT SEEN in $(1)"; exit 1; }; \
	  echo "fault seen in $(1): $$(grep -m 1 -i "error.* late_clock: " $(1) | sed 's/.* late_clock: //')"; \
	else \
	  tail -n 5 $(1) | grep -q "^BENCH PASS" || { grep -m 3 -i "error" $(1); tail -n 3 $(1); echo "UNIT FAIL $(1)"; exit 1; }; \
	  grep -q ": core_clk period $(PERIOD_PS) ps$$" $(1) || { echo "UNIT FAIL $(1) did not run at $(PERIOD_PS) ps"; exit 1; }; \
	  echo "pass $(1): $$(grep '^late_clock: lock came .* started' $(1) | sed 's/^late_clock: //')"; \
	fi
endef

$(LATE_BUILD)/files.f: FORCE
	@mkdir -p $(LATE_BUILD)
	@sed 's#^rtl/#$(RTL_DIR)/#' $(ROOT)/tests/unit/lanes/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LATE_BUILD)/verilator/Vlanes_tb: $(LATE_BUILD)/files.f $(LATE_SOURCES)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) $(RTL_DEFINES) --top-module lanes_tb -Mdir $(LATE_BUILD)/verilator \
	  -f $(LATE_BUILD)/files.f $(KIT_CELLS) > $(LATE_BUILD)/verilator.log 2>&1

$(LATE_BUILD)/random/Vlanes_tb: $(LATE_BUILD)/files.f $(LATE_SOURCES)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) $(RTL_DEFINES) --x-initial unique --top-module lanes_tb -Mdir $(LATE_BUILD)/random \
	  -f $(LATE_BUILD)/files.f $(KIT_CELLS) > $(LATE_BUILD)/random.log 2>&1

late_clock: $(LATE_BUILD)/verilator/Vlanes_tb $(LATE_BUILD)/random/Vlanes_tb
	@for period in $(PERIODS); do \
	  $(MAKE) --no-print-directory late_clock_period PERIOD_NS=$$period || exit 1; \
	done
	@echo "late_clock on $(RTL_DIR): $(if $(filter fault,$(LATE_EXPECT)),fault seen in both simulators,pass)"

late_clock_period: $(LATE_BUILD)/verilator/Vlanes_tb $(LATE_BUILD)/random/Vlanes_tb
	@mkdir -p $(LATE_RUN_DIR)
	cd $(ROOT) && $(SIM_RUN) -f $(LATE_BUILD)/files.f $(RTL_DEFINES) $(KIT_CELLS) --top lanes_tb --seed 1 +test=late_clock \
	  $(RUN_OPTIONS) > $(LATE_RUN_DIR)/sim.log 2>&1 || true
	@$(call late_verdict,$(LATE_RUN_DIR)/sim.log)
	cd $(ROOT) && $(LATE_BUILD)/verilator/Vlanes_tb +test=late_clock $(RUN_OPTIONS) > $(LATE_RUN_DIR)/verilator.log 2>&1 || true
	@$(call late_verdict,$(LATE_RUN_DIR)/verilator.log)
	cd $(ROOT) && $(LATE_BUILD)/verilator/Vlanes_tb +test=late_clock +gap_cycles=$(LATE_GAP) $(RUN_OPTIONS) \
	  > $(LATE_RUN_DIR)/verilator_gap.log 2>&1 || true
	@$(call late_verdict,$(LATE_RUN_DIR)/verilator_gap.log)
	@cd $(ROOT) && for seed in $(LATE_SEEDS); do echo $$seed; done | xargs -P $(SWEEP_JOBS) -I SEED sh -c \
	  '$(LATE_BUILD)/random/Vlanes_tb $(LATE_RANDOM) +verilator+seed+SEED +seed=SEED $(RUN_OPTIONS) \
	   > $(LATE_RUN_DIR)/random_SEED.log 2>&1 || true'
	@passed=0; faults=0; broken=""; \
	for seed in $(LATE_SEEDS); do log=$(LATE_RUN_DIR)/random_$$seed.log; \
	  if tail -n 5 $$log | grep -q "^BENCH PASS" && grep -q ": core_clk period $(PERIOD_PS) ps$$" $$log; then \
	    passed=$$((passed + 1)); \
	  elif grep -q -i "error.* late_clock: " $$log; then \
	    faults=$$((faults + 1)); \
	    [ "$(LATE_EXPECT)" = fault ] || echo "seed $$seed: $$(grep -m 1 -i "error.* late_clock: " $$log | sed 's/.* late_clock: //')"; \
	  else \
	    broken="$$broken $$seed"; \
	  fi; \
	done; \
	echo "random power-up at $(PERIOD_NS) ns: $$passed seeds passed, $$faults failed on a bench error"; \
	[ -z "$$broken" ] || { echo "UNIT FAIL no verdict for seeds$$broken in $(LATE_RUN_DIR)"; exit 1; }; \
	if [ "$(LATE_EXPECT)" = fault ]; then [ $$faults -gt 0 ] || { echo "LATE CLOCK FAULT NOT SEEN at random"; exit 1; }; \
	else [ $$faults -eq 0 ] || { echo "UNIT FAIL random power-up"; exit 1; }; fi

# the RTL as it is must show the fault in both simulators
late_clock_unfixed:
	@$(MAKE) --no-print-directory late_clock RTL_DIR=$(ROOT)/rtl LATE_BUILD=$(BUILD)/late_clock_unfixed LATE_EXPECT=fault

FORCE:
