# Unit testbenches of the block buffer, rotators and output stage

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
include $(ROOT)/tools/tools.mk
include $(ROOT)/tests/unit/gates.mk

BUILD := $(ROOT)/build/buffers/unit
VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

BUFFER_FILES := rtl/pnt_pkg.sv rtl/pnt_clock_gate.sv rtl/pnt_sram_256x128.sv rtl/pnt_block_buffer.sv \
  tb/models/fakeram_256x128.v $(KIT_CELLS) tests/unit/buffers/buffer_tb.sv
ROTATOR_FILES := rtl/pnt_pkg.sv rtl/pnt_clock_gate.sv rtl/pnt_rotator.sv $(KIT_CELLS) tests/unit/probes/gate_probe.sv \
  tests/unit/buffers/rotator_tb.sv
OUTPUT_FILES := rtl/pnt_pkg.sv rtl/pnt_output.sv tests/unit/buffers/output_tb.sv

BUFFER_PASS := "+seed=1" "+seed=2 +stall=60" "+seed=3 +abort=6 +blocks=14" "+stall=0 +sweep +blocks=16" \
  "+seed=4 +reset"
BUFFER_FAIL := "+misuse=start" "+misuse=slot" "+misuse=index"
ROTATOR_FAIL := "+fault=late_switch" "+fault=early_switch"
OUTPUT_PASS := "+seed=1"
OUTPUT_FAIL := "+misuse=skew"

# the shadow and live pairs of the 12-bit rotator held open or shut, and one gate that ignores
# scan_en
ROTATOR := g_width[2].dut
ROTATOR_STUCK := $(ROTATOR).u_shadow_gate:1 $(ROTATOR).u_shadow_gate:0 $(ROTATOR).u_live_gate:1 \
  $(ROTATOR).u_live_gate:0 $(ROTATOR).u_live_gate:scan

# run NAME, COMMAND, ARGUMENTS: expect BENCH PASS (pass), or a failure with MESSAGE in the log (fail)
define run
	@cd $(ROOT) && for args in $(3); do \
	  log=$(BUILD)/$(1)_$$(echo $$args | tr -c 'a-z0-9=\n' '_').log; \
	  $(2) $$args > $$log 2>&1; status=$$?; \
	  last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then result=pass; \
	  elif grep -q "$(5)" $$log; then result=fail; else result="fail without the message '$(5)'"; fi; \
	  if [ "$$result" = $(4) ]; then echo "ok    $(1) $$args ($$result as expected)"; \
	  else echo "WRONG $(1) $$args ($$result, $(4) expected, see $$log)"; echo $(1) >> $(BUILD)/wrong; fi; \
	done
endef

.PHONY: all simulator verilator gates sweep vectors clean

all: simulator verilator gates
	@if [ -s $(BUILD)/wrong ]; then echo "UNIT FAIL"; exit 1; else echo "UNIT PASS"; fi

vectors:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/wrong
	@cd $(ROOT) && python3 tests/unit/buffers/rotator_vectors.py $(BUILD) 1

simulator: vectors
	$(call run,sim_buffer,$(SIM_RUN) $(BUFFER_FILES) --top buffer_tb --seed 1,$(BUFFER_PASS),pass)
	$(call run,sim_buffer,$(SIM_RUN) $(BUFFER_FILES) --top buffer_tb --seed 1,$(BUFFER_FAIL),fail,pnt_block_buffer: )
	$(call run,sim_rotator,$(SIM_RUN) $(ROTATOR_FILES) --top rotator_tb --seed 1 +vectors=$(BUILD),"",pass)
	$(call run,sim_rotator,$(SIM_RUN) $(ROTATOR_FILES) --top rotator_tb --seed 1 +vectors=$(BUILD),$(ROTATOR_FAIL),fail,mismatch at block start)
	$(call run,sim_output,$(SIM_RUN) $(OUTPUT_FILES) --top output_tb --seed 1,$(OUTPUT_PASS),pass)
	$(call run,sim_output,$(SIM_RUN) $(OUTPUT_FILES) --top output_tb --seed 1,$(OUTPUT_FAIL),fail,pnt_output: )

$(BUILD)/%/bench: vectors
	@cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top $*_tb $($(shell echo $* | tr a-z A-Z)_FILES) \
	  --Mdir $(BUILD)/$* -o bench > $(BUILD)/$*_build.log 2>&1 || { echo "WRONG $* does not build"; echo $* >> $(BUILD)/wrong; }

verilator: $(BUILD)/buffer/bench $(BUILD)/rotator/bench $(BUILD)/output/bench
	$(call run,verilator_buffer,$(BUILD)/buffer/bench,$(BUFFER_PASS),pass)
	$(call run,verilator_buffer,$(BUILD)/buffer/bench,$(BUFFER_FAIL),fail,pnt_block_buffer: )
	$(call run,verilator_rotator,$(BUILD)/rotator/bench +vectors=$(BUILD),"",pass)
	$(call run,verilator_rotator,$(BUILD)/rotator/bench +vectors=$(BUILD),$(ROTATOR_FAIL),fail,mismatch at block start)
	$(call run,verilator_output,$(BUILD)/output/bench,$(OUTPUT_PASS),pass)
	$(call run,verilator_output,$(BUILD)/output/bench,$(OUTPUT_FAIL),fail,pnt_output: )

clean:
	rm -rf $(BUILD)

gates: $(BUILD)/rotator/bench
	$(call stuck_runs,rotator,$(BUILD)/rotator/bench +vectors=$(BUILD),$(ROTATOR_STUCK),$(BUILD)/stuck)

# every rotator gate held at 0 and at 1, outside the default run
sweep: $(BUILD)/rotator/bench
	$(call stuck_sweep,rotator,$(BUILD)/rotator/bench +vectors=$(BUILD),$(BUILD)/sweep,$(SWEEP_JOBS))
