# Latency from the lane FIFO read side: the top testbench's workload run on the RTL at both core_clk
# periods, with the FIFO probes bound into the four lanes, and the latency report written from its log

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/latency/unit
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The hand-off reads latency_report.txt of the 1.0625 GHz grade, so that grade keeps the plain file
# names and the other period's files carry it as a suffix.
PERIODS ?= 0.94118 0.8421
PERIOD_NS ?= $(firstword $(PERIODS))
SUFFIX = $(if $(filter 0.94118,$(PERIOD_NS)),,_$(PERIOD_NS))
WORKLOAD_LOG = $(BUILD)/workload$(SUFFIX).log
REPORT = $(BUILD)/latency_report$(SUFFIX).txt

# the sign-off bench's Verilator options, so that both give the same figures
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

.PHONY: all period workload report simulator fault

all:
	@for period in $(PERIODS); do \
	  $(MAKE) --no-print-directory period PERIOD_NS=$$period || exit 1; \
	done
	@echo "UNIT PASS"

period: report simulator fault
	@echo "latency at $(PERIOD_NS) ns: pass"

# RTL_LIST, relative to the repository, names another RTL, such as the ECO's patched copy.
RTL_LIST ?= rtl/files.f
FILES = $(BUILD)/files.f

$(FILES): FORCE
	@mkdir -p $(BUILD)
	@sed 's#^-f rtl/files.f$$#-f $(RTL_LIST)#' $(ROOT)/tests/unit/latency/files.f > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FORCE:

$(BUILD)/verilator/Vpnt_tb: $(FILES) $(shell cd $(ROOT) && cat tests/unit/latency/files.f $(RTL_LIST) | grep -v '^-f' | sed 's|^|$(ROOT)/|')
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_tb -Mdir $(BUILD)/verilator \
	  $(KIT_CELLS) -f $(FILES) > $(BUILD)/verilator.log 2>&1

workload: $(BUILD)/verilator/Vpnt_tb
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_tb +test=workload +fifo_probe +period_ns=$(PERIOD_NS) > $(WORKLOAD_LOG) 2>&1; \
	  tail -n 5 $(WORKLOAD_LOG) | grep -q "^BENCH PASS" || { tail -n 20 $(WORKLOAD_LOG); echo "UNIT FAIL"; exit 1; }
	@grep "^LATENCY_FIFO\|^FIGURE" $(WORKLOAD_LOG)

report: workload
	cd $(ROOT) && python3 scripts/latency_report.py $(WORKLOAD_LOG) -o $(REPORT)
	@tail -n 5 $(REPORT)

# the same run in the four-state simulator must give the same rows
simulator: workload
	cd $(ROOT) && $(SIM_RUN) -f $(FILES) $(KIT_CELLS) --top pnt_tb --seed 1 \
	  +test=workload +fifo_probe +period_ns=$(PERIOD_NS) > $(BUILD)/sim_workload$(SUFFIX).log 2>&1 || true
	@tail -n 5 $(BUILD)/sim_workload$(SUFFIX).log | grep -q "^BENCH PASS" \
	  || { tail -n 20 $(BUILD)/sim_workload$(SUFFIX).log; echo "UNIT FAIL"; exit 1; }
	@grep "^LATENCY" $(BUILD)/sim_workload$(SUFFIX).log > $(BUILD)/sim_rows$(SUFFIX).txt
	@grep "^LATENCY" $(WORKLOAD_LOG) | diff - $(BUILD)/sim_rows$(SUFFIX).txt > /dev/null \
	  || { echo "the simulator's latency rows differ from Verilator's"; exit 1; }

# band 2's FIFO reads are recorded a cycle late, and the run must fail on the bands' disagreement
fault: $(BUILD)/verilator/Vpnt_tb
	@cd $(ROOT) && if $(BUILD)/verilator/Vpnt_tb +test=workload +fifo_probe +fifo_probe_skew=2 +period_ns=$(PERIOD_NS) \
	  > $(BUILD)/fault$(SUFFIX).log 2>&1; then echo "fault run passed, so the latency check checks nothing"; exit 1; fi
	@grep "^LATENCY_FIFO check FAIL" $(BUILD)/fault$(SUFFIX).log
	@grep -c "BENCH FAIL.*latency from the FIFO read" $(BUILD)/fault$(SUFFIX).log
