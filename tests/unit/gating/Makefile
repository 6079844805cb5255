# Gated clock edges per block in the testbench's workload run at both core_clk periods, against the
# unit descriptions

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/gating

BUILD ?= $(ROOT)/build/gate-edges
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOLERANCE := 0

# The figures are loads per 512 edges of a gate's own clock, so one table serves both grades.
PERIODS ?= 0.94118 0.8421
PERIOD_NS ?= $(firstword $(PERIODS))
PERIOD_PS = $(shell awk 'BEGIN { printf "%d", $(PERIOD_NS) * 1000 + 0.5 }')
PERIOD_DIR = $(BUILD)/$(PERIOD_NS)
TABLE := $(HERE)/expected_edges.tsv

# STUCK names a gate by the end of its path; its enable is held at 1 in that run
STUCK ?=
RUN_DIR = $(PERIOD_DIR)/$(if $(STUCK),stuck/$(subst ],,$(subst [,_,$(STUCK))),run)

# Verilator options of the sign-off's bench run. The C++ is compiled without optimization, which
# takes the build from about 80 s to 20 s for a run of 15 s instead of 3, and gives the same counts.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# the stuck-at-1 faults that the outputs cannot show: a multiplier stage and a temporary
STUCK_FAULTS := u_multiplier.g_stage[1].u_stage_gate u_filter.u_total_shift_gate

.PHONY: all period gate_edges gate_edges_stuck gate_edges_spoiled

all:
	@for period in $(PERIODS); do \
	  $(MAKE) --no-print-directory period PERIOD_NS=$$period || exit 1; \
	done
	@echo "UNIT PASS"

period: gate_edges gate_edges_stuck gate_edges_spoiled
	@echo "gating at $(PERIOD_NS) ns: pass"

$(BUILD)/verilator/Vpnt_tb: $(shell cat $(HERE)/files.f $(ROOT)/rtl/files.f | grep -v '^-f' | sed 's|^|$(ROOT)/|') \
  $(HERE)/files.f $(HERE)/Makefile
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_tb -Mdir $(BUILD)/verilator \
	  $(KIT_CELLS) -f tests/unit/gating/files.f > $(BUILD)/verilator.log 2>&1 \
	  || { tail -n 20 $(BUILD)/verilator.log; echo "gate_edges FAIL the build failed"; exit 1; }

# The commit goes into the report, marked when the RTL, testbench or cases differ from it.
gate_edges: $(BUILD)/verilator/Vpnt_tb
	@rm -rf $(RUN_DIR) && mkdir -p $(RUN_DIR)
	@cd $(ROOT) && $(BUILD)/verilator/Vpnt_tb +test=workload +period_ns=$(PERIOD_NS) \
	  +gate_counts=$(RUN_DIR)/counts.txt $(if $(STUCK),'+gate_stuck=$(STUCK)') > $(RUN_DIR)/workload.log 2>&1; \
	  tail -n 5 $(RUN_DIR)/workload.log | grep -q "^BENCH PASS" \
	  || { grep "BENCH FAIL" $(RUN_DIR)/workload.log | head -n 5; echo "gate_edges FAIL the workload run failed"; exit 1; }
	@awk -v ps=$(PERIOD_PS) '$$1 == "window" { found = 1; cycle = ($$5 - $$4) / ($$3 * 512); bad = cycle < ps - 0.5 || cycle > ps + 0.5 } \
	  END { exit bad || !found }' $(RUN_DIR)/counts.txt \
	  || { echo "gate_edges FAIL the window of $(RUN_DIR)/counts.txt is not in cycles of $(PERIOD_PS) ps"; exit 1; }
	@cd $(ROOT) && python3 $(HERE)/gate_edges.py --counts $(RUN_DIR)/counts.txt --table $(TABLE) \
	  --report $(RUN_DIR)/edges.tsv --tolerance $(TOLERANCE) \
	  --run "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb tests/cases || echo ' with local changes') at $(PERIOD_NS) ns$(if $(STUCK), $(STUCK) stuck at 1)"

# Each run holds one gate's enable at 1. The bench must still pass, and the check must fail on that
# gate alone.
gate_edges_stuck: $(BUILD)/verilator/Vpnt_tb
	@status=0; for gate in $(STUCK_FAULTS); do \
	  log=$(PERIOD_DIR)/stuck_$$(echo $$gate | tr -c 'a-zA-Z0-9\n' '_').log; \
	  if $(MAKE) --no-print-directory -f $(HERE)/Makefile gate_edges BUILD=$(BUILD) PERIOD_NS=$(PERIOD_NS) STUCK=$$gate \
	    > $$log 2>&1; then \
	    echo "WRONG $$gate stuck at 1 passed, see $$log"; status=1; continue; fi; \
	  if grep -q "gate_edges FAIL the workload run failed" $$log; then \
	    echo "WRONG $$gate stuck at 1 fails the bench too, see $$log"; status=1; continue; fi; \
	  if ! grep -q "^gate_edges FAIL 1 of [0-9]* gates over their figure, 0 other faults" $$log \
	    || ! grep "^gate_edges OVER" $$log | grep -q -F -e " $$gate:" -e ".$$gate:"; then \
	    echo "WRONG $$gate stuck at 1 does not fail on that gate alone, see $$log"; status=1; continue; fi; \
	  echo "ok    $$gate stuck at 1: $$(grep '^gate_edges OVER' $$log | sed 's/^gate_edges OVER //')"; \
	done; exit $$status

# The plain run's counts against spoiled inputs, each of which must fail with its own message: the
# table without the buffers' holding register gates, the table with a gate that the design lacks,
# and the counts cut off inside the list of gates.
SPOILED = $(PERIOD_DIR)/spoiled

# spoiled_check NAME, TABLE, COUNTS, MESSAGE
define spoiled_check
	@python3 $(HERE)/gate_edges.py --counts $(3) --table $(2) --report $(SPOILED)/$(1).tsv --tolerance $(TOLERANCE) \
	  > $(SPOILED)/$(1).log 2>&1 && { echo "WRONG the check passed with $(1)"; exit 1; } || true
	@grep -q "^gate_edges FAIL .*$(4)" $(SPOILED)/$(1).log \
	  || { echo "WRONG $(1) fails otherwise, see $(SPOILED)/$(1).log"; exit 1; }
	@echo "ok    $(1) fails: $(4)"
endef

gate_edges_spoiled: gate_edges
	@mkdir -p $(SPOILED)
	@grep -v 'u_hold_gate' $(TABLE) > $(SPOILED)/missing_row.tsv
	@{ cat $(TABLE); printf 'u_smoother.u_filter.u_spare_gate\t1\t3\t-\t-\t-\n'; } > $(SPOILED)/extra_row.tsv
	@head -n 101 $(PERIOD_DIR)/run/counts.txt > $(SPOILED)/cut_counts.txt
	$(call spoiled_check,missing_row,$(SPOILED)/missing_row.tsv,$(PERIOD_DIR)/run/counts.txt,u_hold_gate is in 0 rows)
	$(call spoiled_check,extra_row,$(SPOILED)/extra_row.tsv,$(PERIOD_DIR)/run/counts.txt,u_spare_gate stands for 1 gate and the design has 0)
	$(call spoiled_check,cut_counts,$(TABLE),$(SPOILED)/cut_counts.txt,no end line)
