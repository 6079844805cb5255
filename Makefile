# Implementation flow of pnt: synthesis, floorplan, power grid, placement

DESIGN := pnt
NUM_THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

export NUM_THREADS BUILD_DIR PLATFORM_DIR

RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))
export SDC_FILE ?= constraints/pnt_func.sdc

# slow corner, every Vt, the macros' views last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := LVT RVT SLVT
export LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120, \
    $(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_32x46.lib
export SYNTH_LIBS := $(LIB_FILES)
export LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQ*

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place cts route finish eco gds check pictures placement_view clean FORCE

all: place

# A stage reruns only when the content of what it reads changes: each stage depends on a stamp of
# its inputs' hashes, and the stamp is rewritten only when the hashes differ.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# synthesis
$(BUILD_DIR)/synth/inputs.sha: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILE) FORCE
	$(call write_stamp,$(LIB_FILES))

$(BUILD_DIR)/synth/pnt.v: $(BUILD_DIR)/synth/inputs.sha
	$(SYNTH_RUN) $(RTL_LIST) $(SDC_FILE) $(@D) $(NUM_THREADS) $(SDC_HELPER_DIR) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	tclsh flow/cell_report.tcl $@ > $(@D)/cells_by_unit.txt
	cat $(@D)/cells_by_unit.txt

synth: $(BUILD_DIR)/synth/pnt.v

# layout stages, each one run of the router on the stage before
$(BUILD_DIR)/floorplan/inputs.sha: $(BUILD_DIR)/synth/pnt.v flow/settings.tcl flow/setup.tcl flow/scan.tcl \
  flow/floorplan.tcl $(SDC_FILE) FORCE
	$(call write_stamp,$(LEF_FILES) $(LIB_FILES) $(DONT_USE_CELLS) $(NUM_THREADS))

$(BUILD_DIR)/floorplan/pnt.odb: export NETLIST = $(BUILD_DIR)/synth/pnt.v
$(BUILD_DIR)/floorplan/pnt.odb: $(BUILD_DIR)/floorplan/inputs.sha
	$(PNR_RUN) $(PNR_LOG) $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD_DIR)/pdn/inputs.sha: $(BUILD_DIR)/floorplan/pnt.odb flow/settings.tcl flow/setup.tcl flow/pdn.tcl FORCE
	$(call write_stamp,$(NUM_THREADS))

$(BUILD_DIR)/pdn/pnt.odb: $(BUILD_DIR)/pdn/inputs.sha
	$(PNR_RUN) $(PNR_LOG) $(@D)/pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD_DIR)/place/inputs.sha: $(BUILD_DIR)/pdn/pnt.odb flow/settings.tcl flow/setup.tcl flow/scan.tcl \
  flow/place.tcl $(SDC_FILE) FORCE
	$(call write_stamp,$(NUM_THREADS))

$(BUILD_DIR)/place/pnt.odb: $(BUILD_DIR)/place/inputs.sha
	$(PNR_RUN) $(PNR_LOG) $(@D)/place.log flow/place.tcl > /dev/null || { tail -20 $(@D)/place.log; exit 1; }
	@grep '^place:' $(@D)/place.log

# a picture of each stage, from its DEF
$(BUILD_DIR)/%/pnt.png: $(BUILD_DIR)/%/pnt.odb flow/picture.tcl
	STAGE=$* $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

floorplan: $(BUILD_DIR)/floorplan/pnt.odb $(BUILD_DIR)/floorplan/pnt.png
pdn: floorplan $(BUILD_DIR)/pdn/pnt.odb $(BUILD_DIR)/pdn/pnt.png
place: pdn $(BUILD_DIR)/place/pnt.odb $(BUILD_DIR)/place/pnt.png
pictures: $(foreach stage,floorplan pdn place cts route finish final,$(BUILD_DIR)/$(stage)/pnt.png)

# floorplan and scan targets on the placed design
check: $(BUILD_DIR)/place/pnt.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD_DIR)/place/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep '^check' $(BUILD_DIR)/place/check_floorplan.log; exit $$status

# Clock tree to GDS. These stages time at the slow and the fast corner, read the constraints of
# both modes, and run on a pinned thread count so that a run repeats exactly.
LAYOUT_THREADS := 8
export FAST_LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(foreach group,AO_$(vt)_FF_nldm_211120 INVBUF_$(vt)_FF_nldm_220122 OA_$(vt)_FF_nldm_211120 SIMPLE_$(vt)_FF_nldm_211120, \
    $(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_32x46.lib
export FUNC_SDC := $(SDC_FILE)
export SHIFT_SDC := constraints/pnt_shift.sdc
LAYOUT_RUN = $(PNR) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)

$(BUILD_DIR)/cts/inputs.sha: $(BUILD_DIR)/place/pnt.odb flow/settings.tcl flow/corners.tcl $(LAYOUT_HOOKS) flow/cts.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

$(BUILD_DIR)/cts/pnt.odb: $(BUILD_DIR)/cts/inputs.sha
	$(LAYOUT_RUN) $(PNR_LOG) $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	@grep '^\(cts\|tree\):' $(@D)/cts.log

$(BUILD_DIR)/route/inputs.sha: $(BUILD_DIR)/cts/pnt.odb flow/settings.tcl flow/corners.tcl $(LAYOUT_HOOKS) flow/route.tcl \
  $(FUNC_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

$(BUILD_DIR)/route/pnt.odb: $(BUILD_DIR)/route/inputs.sha
	$(LAYOUT_RUN) $(PNR_LOG) $(@D)/route.log flow/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	@grep '^\(route\|global_route\|repaired\):' $(@D)/route.log

$(BUILD_DIR)/finish/inputs.sha: $(BUILD_DIR)/route/pnt.odb flow/settings.tcl flow/corners.tcl $(LAYOUT_HOOKS) flow/finish.tcl \
  $(FUNC_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

$(BUILD_DIR)/finish/pnt.odb: $(BUILD_DIR)/finish/inputs.sha
	$(LAYOUT_RUN) $(PNR_LOG) $(@D)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(@D)/finish.log; exit 1; }
	@grep '^finish:' $(@D)/finish.log

# the ECO stage writes the final database and DEF, which sign-off reads
$(BUILD_DIR)/final/inputs.sha: $(BUILD_DIR)/finish/pnt.odb flow/settings.tcl flow/corners.tcl $(LAYOUT_HOOKS) flow/eco.tcl \
  $(FUNC_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

$(BUILD_DIR)/final/pnt.def: $(BUILD_DIR)/final/inputs.sha
	$(LAYOUT_RUN) $(PNR_LOG) $(@D)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	@grep '^\(eco\|eco_start\):' $(@D)/eco.log

$(BUILD_DIR)/final/pnt.odb: $(BUILD_DIR)/final/pnt.def

# GDS from the final DEF, with the kit's cell layouts; the SRAMs have none and stay abstract
CELL_LAYOUTS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/final/pnt.gds: $(BUILD_DIR)/final/pnt.def flow/stream.py
	$(STREAM_RUN) flow/stream.py -rd def=$< -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LEF_FILES)" -rd layouts="$(CELL_LAYOUTS)" > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@grep '^stream:' $(@D)/stream.log

# placement view of the final layout: units shaded, SRAMs, lane fences and pins
$(BUILD_DIR)/final/placement.png: $(BUILD_DIR)/final/pnt.def flow/floorplan_view.py
	python3 flow/floorplan_view.py --def $< --lef $(LEF_FILES) --out $@

placement_view: $(BUILD_DIR)/final/placement.png

cts: place $(BUILD_DIR)/cts/pnt.odb $(BUILD_DIR)/cts/pnt.png
route: cts $(BUILD_DIR)/route/pnt.odb $(BUILD_DIR)/route/pnt.png
finish: route $(BUILD_DIR)/finish/pnt.odb $(BUILD_DIR)/finish/pnt.png
eco: finish $(BUILD_DIR)/final/pnt.def $(BUILD_DIR)/final/pnt.png
gds: eco $(BUILD_DIR)/final/pnt.gds $(BUILD_DIR)/final/placement.png

clean:
	rm -rf $(BUILD_DIR)

# own sign-off checks
include scripts/checks.mk

# equivalence of the placed, scan-stitched netlist and the RTL
include tools/equiv.mk

# release 1.2, the functional ECO on the release 1.1 database
include eco/eco.mk
.PHONY: equiv
equiv: $(BUILD_DIR)/place/pnt.odb
	$(EQUIV_RUN)

# Continuous integration: each step prints its commands and time, and the first failure ends the
# run (CI_CONTINUE=1 runs every step and fails at the end)
CI_DIR ?= build/ci
CI_JOBS ?= 8
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_ECO_CHECKS := lock,design,bench
CI_MAKE = $(MAKE) --no-print-directory NUM_THREADS=$(CI_JOBS)
UNIT_DIRS = $(patsubst %/,%,$(sort $(dir $(wildcard tests/unit/*/Makefile tests/unit/*/run.sh))))
.PHONY: ci

define ci_step
	@echo "ci: $(1)"; start=$$(date +%s); \
	if ( set -x; $(2) ); then echo "ci: passed: $(1) in $$(( $$(date +%s) - start )) s"; \
	else echo "ci: FAILED: $(1) after $$(( $$(date +%s) - start )) s"; echo "$(1)" >> $(CI_DIR)/failed; \
	  [ -n "$(CI_CONTINUE)" ] || exit 1; fi
endef

# Each placement check must fail on a spoiled input (a name that matches nothing, the east output
# delays removed, a macro moved off its grid, a supply pin disconnected), and the equivalence check
# on a netlist with out_valid inverted.
define ci_spoiled_checks
	mkdir -p $(CI_DIR)/checks \
	&& { cat $(SDC_FILE); echo 'set_false_path -hold -from [get_ports core_rst]'; } > $(CI_DIR)/checks/unmatched.sdc \
	&& grep -v 'set_output_delay.*out\*_data' $(SDC_FILE) > $(CI_DIR)/checks/no_output_delay.sdc \
	&& for spoil in unmatched:match.nothing no_output_delay:endpoints.unconstrained macro:macro.faults supply:supply.faults; do \
	  name=$${spoil%%:*}; sdc=$(SDC_FILE); odb_spoil=; \
	  if [ -f $(CI_DIR)/checks/$$name.sdc ]; then sdc=$(CI_DIR)/checks/$$name.sdc; else odb_spoil=$$name; fi; \
	  if SDC_FILE=$$sdc PLACE_CHECK_SPOIL=$$odb_spoil PLACE_CHECK_DIR=$(CI_DIR)/checks \
	    $(PNR_RUN) $(PNR_LOG) $(CI_DIR)/checks/$$name.log flow/checks.tcl > /dev/null; then \
	    echo "placement checks passed with $$name spoiled"; exit 1; fi; \
	  grep "^place: checks: FAIL: .*$${spoil#*:}" $(CI_DIR)/checks/$$name.log || exit 1; \
	done
endef

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/failed
	$(call ci_step,function,signoff run signoff/pnt.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/function)
	$(call ci_step,eco,$(CI_MAKE) eco_sources && signoff run signoff/pnt_eco.toml --only $(CI_ECO_CHECKS) -j $(CI_JOBS) \
	  --out $(CI_DIR)/eco)
	$(call ci_step,model,python3 model/pnt_model.py --selftest && rm -rf $(CI_DIR)/cases \
	  && python3 model/gen_cases.py --directory $(CI_DIR)/cases > /dev/null && diff -r -q -x README.rst tests/cases $(CI_DIR)/cases)
	$(call ci_step,unit,for dir in $(filter-out $(UNIT_DIRS),$(patsubst %/,%,$(wildcard tests/unit/*/))); do \
	  echo "ci: $$dir has no Makefile or run.sh and is not run"; done; \
	  for dir in $(UNIT_DIRS); do \
	  if [ -f $$dir/Makefile ]; then $(MAKE) --no-print-directory -C $$dir || exit 1; \
	  else sh $$dir/run.sh $(CI_DIR)/unit/$$(basename $$dir) || exit 1; fi; done)
	$(call ci_step,place,$(CI_MAKE) place && $(ci_spoiled_checks))
	$(call ci_step,equiv,$(CI_MAKE) equiv && $(CI_MAKE) equiv EQUIV_SPOIL=1 EQUIV_DIR=$(CI_DIR)/equiv_spoiled)
	$(call ci_step,early,signoff run signoff/pnt.toml --early $(BUILD_DIR)/place/pnt.def -j $(CI_JOBS) --out $(CI_DIR)/early)
	$(call ci_step,check,$(CI_MAKE) check)
	@if [ -s $(CI_DIR)/failed ]; then echo "ci: failed steps: $$(tr '\n' ' ' < $(CI_DIR)/failed)"; exit 1; fi
	@echo "ci: every step passed"

# Hand-off views for channel integration, written from the release 1.2 ECO layout (HANDOFF_FROM
# may name another routed final stage), then read back and checked by make handoff-check
HANDOFF_FROM ?= build/pnt_eco/final
HANDOFF_DIR ?= build/pnt_eco/handoff
HANDOFF_WORK ?= build/pnt_eco/handoff_work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENV = HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DB=$(HANDOFF_FROM)/pnt.odb HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_RUN = $(HANDOFF_ENV) $(PNR_RUN) $(PNR_LOG)
# The latency report comes from the RTL workload run with the FIFO probes (tests/unit/latency), which
# gives both references, the lane pins and the FIFO read side. HANDOFF_LATENCY_REPORT names another
# report of the same format instead.
HANDOFF_LATENCY_REPORT ?=
.PHONY: handoff handoff-check

handoff: $(HANDOFF_FROM)/pnt.gds $(HANDOFF_FROM)/pnt.odb
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_FROM)/pnt.gds $(HANDOFF_DIR)/pnt.gds
	$(HANDOFF_RUN) $(HANDOFF_WORK)/views.log flow/handoff.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	   grep -v '^set_driving_cell' constraints/pnt_$$mode.sdc > $(HANDOFF_WORK)/model_$$mode.sdc || exit 1; \
	   for corner in $(HANDOFF_CORNERS); do \
	     HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_RUN) $(HANDOFF_WORK)/view_$${mode}_$$corner.log \
	       flow/handoff_corner.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/view_$${mode}_$$corner.log; exit 1; }; \
	   done; \
	   HANDOFF_SDC=constraints/pnt_$$mode.sdc $(HANDOFF_RUN) $(HANDOFF_WORK)/sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null \
	     || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	 done; \
	 echo "handoff: Liberty views and SDC of $(HANDOFF_MODES) written"
	-$(MAKE) --no-print-directory lane_spread CHECK_DB=$(HANDOFF_FROM)/pnt.odb CHECKS_DIR=$(HANDOFF_WORK)/checks REPORTS_DIR=$(HANDOFF_WORK)
	cp $(HANDOFF_WORK)/lane_spread.txt $(HANDOFF_DIR)/lane_spread.txt
	@if [ -n "$(HANDOFF_LATENCY_REPORT)" ]; then \
	   cp $(HANDOFF_LATENCY_REPORT) $(HANDOFF_DIR)/latency.txt || exit 1; \
	 else \
	   $(MAKE_COMMAND) --no-print-directory -C tests/unit/latency report BUILD=$(abspath $(HANDOFF_WORK))/latency \
	     > $(HANDOFF_WORK)/latency.log 2>&1 || { tail -20 $(HANDOFF_WORK)/latency.log; exit 1; }; \
	   cp $(HANDOFF_WORK)/latency/latency_report.txt $(HANDOFF_DIR)/latency.txt || exit 1; \
	 fi
	$(MAKE_COMMAND) --no-print-directory handoff-check
	$(HANDOFF_ENV) tclsh flow/handoff_manifest.tcl

# Each view is read back by an open tool and checked, and each check must also fail on a spoiled
# copy of its input. Every check runs, and the target fails at the end if any did not do as it must.
HANDOFF_CHECKS = $(HANDOFF_WORK)/checks
HANDOFF_CHECK = flow/handoff_check.sh
HANDOFF_SET = env $(HANDOFF_ENV)

handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)/spoiled && rm -f $(HANDOFF_CHECKS)/failed $(HANDOFF_CHECKS)/results.txt
	@spoiled=$(HANDOFF_CHECKS)/spoiled; \
	 python3 flow/handoff_spoil.py def $(HANDOFF_FROM)/pnt.def $$spoiled/pnt.def \
	 && python3 flow/handoff_spoil.py lef $(HANDOFF_DIR)/pnt.lef $$spoiled/pnt.lef \
	 && python3 flow/handoff_spoil.py sdc $(HANDOFF_DIR)/pnt_func.sdc $$spoiled/pnt_func.sdc \
	 && python3 flow/handoff_spoil.py lane_spread $(HANDOFF_DIR)/lane_spread.txt $$spoiled/lane_spread.txt \
	 && python3 flow/handoff_spoil.py latency $(HANDOFF_DIR)/latency.txt $$spoiled/latency.txt \
	 || { echo "handoff-check: the spoiled inputs could not be made"; exit 1; }
	-@$(HANDOFF_CHECK) gds pass $(HANDOFF_CHECKS) python3 flow/handoff_layout_check.py gds \
	   --def $(HANDOFF_FROM)/pnt.def --gds $(HANDOFF_DIR)/pnt.gds --lef $(LEF_FILES)
	-@$(HANDOFF_CHECK) gds_spoiled fail $(HANDOFF_CHECKS) python3 flow/handoff_layout_check.py gds \
	   --def $(HANDOFF_CHECKS)/spoiled/pnt.def --gds $(HANDOFF_DIR)/pnt.gds --lef $(LEF_FILES)
	-@$(HANDOFF_CHECK) lef pass $(HANDOFF_CHECKS) python3 flow/handoff_layout_check.py lef \
	   --def $(HANDOFF_FROM)/pnt.def --abstract $(HANDOFF_DIR)/pnt.lef
	-@$(HANDOFF_CHECK) lef_spoiled fail $(HANDOFF_CHECKS) python3 flow/handoff_layout_check.py lef \
	   --def $(HANDOFF_FROM)/pnt.def --abstract $(HANDOFF_CHECKS)/spoiled/pnt.lef
	-@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	   $(HANDOFF_CHECK) liberty_$${mode}_$$corner pass $(HANDOFF_CHECKS) \
	     $(HANDOFF_SET) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(STA_RUN) flow/handoff_check.tcl; \
	 done; done
	-@$(HANDOFF_CHECK) liberty_spoiled fail $(HANDOFF_CHECKS) \
	   $(HANDOFF_SET) HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_VIEW=$(HANDOFF_DIR)/pnt_func_FF.lib $(STA_RUN) \
	     flow/handoff_check.tcl
	-@for mode in $(HANDOFF_MODES); do \
	   $(HANDOFF_CHECK) sdc_$$mode pass $(HANDOFF_CHECKS) $(HANDOFF_SET) HANDOFF_SDC=$(HANDOFF_DIR)/pnt_$$mode.sdc \
	     $(STA_RUN) flow/handoff_sdc_check.tcl; \
	 done
	-@$(HANDOFF_CHECK) sdc_spoiled fail $(HANDOFF_CHECKS) \
	   $(HANDOFF_SET) HANDOFF_SDC=$(HANDOFF_CHECKS)/spoiled/pnt_func.sdc $(STA_RUN) flow/handoff_sdc_check.tcl
	-@$(HANDOFF_CHECK) reports pass $(HANDOFF_CHECKS) \
	   tclsh flow/handoff_report_check.tcl $(HANDOFF_DIR)/lane_spread.txt $(HANDOFF_DIR)/latency.txt
	-@$(HANDOFF_CHECK) reports_spoiled_spread fail $(HANDOFF_CHECKS) \
	   tclsh flow/handoff_report_check.tcl $(HANDOFF_CHECKS)/spoiled/lane_spread.txt $(HANDOFF_DIR)/latency.txt
	-@$(HANDOFF_CHECK) reports_spoiled_latency fail $(HANDOFF_CHECKS) \
	   tclsh flow/handoff_report_check.tcl $(HANDOFF_DIR)/lane_spread.txt $(HANDOFF_CHECKS)/spoiled/latency.txt
	@if [ -s $(HANDOFF_CHECKS)/failed ]; then echo "handoff-check: failed: $$(tr '\n' ' ' < $(HANDOFF_CHECKS)/failed)"; exit 1; fi
	@echo "handoff-check: every view check passed, and failed on its spoiled input"

# Sign-off from a clean checkout: every stage to the GDS, the sign-off command, then the project's
# own checks on that layout, which run whatever the command's verdict. SIGNOFF OPEN, with every
# failure pending, passes; SIGNOFF FAIL fails the target.
# The own checks are called as MAKE_COMMAND, not as a recursive make, because make -n runs every
# line that names MAKE, and this one would start the checks.
SIGNOFF_JOBS ?= 8
# extra words for the sign-off command, such as --record after a change that moves the figures
SIGNOFF_ARGS ?=
.PHONY: signoff

# Release 1.2 is the ECO layout on the release 1.1 database, so make signoff builds both and signs
# off the ECO configuration, with the own checks on the ECO layout and the patched RTL.
ECO_SIGNOFF_OUT ?= build/signoff/pnt_eco
ECO_CHECKS_DIR ?= build/checks_eco
ECO_CHECK_VARS = CHECK_DB=$(ECO_DIR)/final/pnt.odb CHAIN_FILE=$(ECO_DIR)/final/scan_chains.txt \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) CHECKS_DIR=$(ECO_CHECKS_DIR) REPORTS_DIR=$(ECO_DIR)/reports RTL_LIST=$(ECO_SRC)/files.f
.PHONY: signoff signoff-1.1

signoff: eco_gds
	@mkdir -p $(ECO_DIR) && rm -f $(ECO_DIR)/signoff.failed
	signoff run signoff/pnt_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || touch $(ECO_DIR)/signoff.failed
	$(MAKE_COMMAND) --no-print-directory signoff-own $(ECO_CHECK_VARS)
	@if [ -f $(ECO_DIR)/signoff.failed ]; then echo "signoff: the sign-off command failed, see $(ECO_SIGNOFF_OUT)/report.json"; exit 1; fi

# the release 1.1 layout alone, with its own configuration
signoff-1.1: gds
	@mkdir -p $(BUILD_DIR) && rm -f $(BUILD_DIR)/signoff.failed
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || touch $(BUILD_DIR)/signoff.failed
	$(MAKE_COMMAND) --no-print-directory signoff-own
	@if [ -f $(BUILD_DIR)/signoff.failed ]; then echo "signoff: the sign-off command failed, see $(SIGNOFF_OUT)/report.json"; exit 1; fi
