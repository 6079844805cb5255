# Latency from the lane FIFO read side: the top testbench's workload run on the RTL, with the FIFO
# probes bound into the four lanes, and the latency report written from its log

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk

BUILD ?= $(ROOT)/build/latency/unit
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PERIOD_NS := 0.94118

# the sign-off bench's Verilator options, so that both give the same figures
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique

.PHONY: all workload report simulator fault

all: report simulator fault
	@echo "UNIT PASS"

$(BUILD)/verilator/Vpnt_tb: $(shell cat $(ROOT)/tests/unit/latency/files.f $(ROOT)/rtl/files.f | grep -v '^-f' | sed 's|^|$(ROOT)/|')
	@mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module pnt_tb -Mdir $(BUILD)/verilator \
	  $(KIT_CELLS) -f tests/unit/latency/files.f > $(BUILD)/verilator.log 2>&1

workload: $(BUILD)/verilator/Vpnt_tb
	cd $(ROOT) && $(BUILD)/verilator/Vpnt_tb +test=workload +fifo_probe +period_ns=$(PERIOD_NS) > $(BUILD)/workload.log 2>&1; \
	  tail -n 5 $(BUILD)/workload.log | grep -q "^BENCH PASS" || { tail -n 20 $(BUILD)/workload.log; echo "UNIT FAIL"; exit 1; }
	@grep "^LATENCY_FIFO\|^FIGURE" $(BUILD)/workload.log

report: workload
	cd $(ROOT) && python3 scripts/latency_report.py $(BUILD)/workload.log -o $(BUILD)/latency_report.txt
	@tail -n 5 $(BUILD)/latency_report.txt

# the same run in the four-state simulator must give the same rows
simulator: workload
	cd $(ROOT) && $(SIM_RUN) -f tests/unit/latency/files.f $(KIT_CELLS) --top pnt_tb --seed 1 \
	  +test=workload +fifo_probe +period_ns=$(PERIOD_NS) > $(BUILD)/sim_workload.log 2>&1 || true
	@tail -n 5 $(BUILD)/sim_workload.log | grep -q "^BENCH PASS" || { tail -n 20 $(BUILD)/sim_workload.log; echo "UNIT FAIL"; exit 1; }
	@grep "^LATENCY" $(BUILD)/sim_workload.log > $(BUILD)/sim_rows.txt
	@grep "^LATENCY" $(BUILD)/workload.log | diff - $(BUILD)/sim_rows.txt > /dev/null \
	  || { echo "the simulator's latency rows differ from Verilator's"; exit 1; }

# band 2's FIFO reads are recorded a cycle late, and the run must fail on the bands' disagreement
fault: $(BUILD)/verilator/Vpnt_tb
	@cd $(ROOT) && if $(BUILD)/verilator/Vpnt_tb +test=workload +fifo_probe +fifo_probe_skew=2 +period_ns=$(PERIOD_NS) \
	  > $(BUILD)/fault.log 2>&1; then echo "fault run passed, so the latency check checks nothing"; exit 1; fi
	@grep "^LATENCY_FIFO check FAIL" $(BUILD)/fault.log
	@grep -c "BENCH FAIL.*latency from the FIFO read" $(BUILD)/fault.log
