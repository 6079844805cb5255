# Implementation flow of pnt: synthesis, floorplan, power grid, placement

DESIGN := pnt
NUM_THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

export NUM_THREADS BUILD_DIR PLATFORM_DIR

RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))
# The layout is closed at the faster grade, whose func constraints differ from the 1.0625 GHz
# grade's only in the period and what follows from it.
export SDC_FILE ?= constraints/pnt_fast_func.sdc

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
  flow/place.tcl flow/eco_spares.tcl $(SDC_FILE) FORCE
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
  flow/threshold_recovery.tcl \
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

# metal-only ECOs on a released database (none in this release)
include eco/eco.mk

# the pins of the layout against the released table
include scripts/pins.mk
.PHONY: equiv
equiv: $(BUILD_DIR)/place/pnt.odb
	$(EQUIV_RUN)

# Continuous integration: each step prints its commands and time, and the first failure ends the
# run (CI_CONTINUE=1 runs every step and fails at the end)
CI_DIR ?= build/ci
CI_JOBS ?= 8
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
# The faster grade shares the RTL and bench, so it runs its lock and design checks only. Where no
# lock is beside the checkout, the lock check has nothing to judge and a run of it alone fails.
CI_FAST_CHECKS := lock,design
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

# early checks of two configurations side by side on the placed layout, half the jobs each
define ci_early
	pids=""; for config in $(1); do \
	  signoff run signoff/$$config.toml --early $(BUILD_DIR)/place/pnt.def -j $$(( $(CI_JOBS) / 2 )) \
	    --out $(CI_DIR)/early_$$config > $(CI_DIR)/early_$$config.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do tail -n 3 $(CI_DIR)/early_$$config.log; done; exit $$status
endef

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/failed
	$(call ci_step,grades,python3 scripts/fast_grade.py --check)
	$(call ci_step,function,signoff run signoff/pnt.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/function)
	$(call ci_step,design_fast,signoff run signoff/pnt_fast.toml --only $(CI_FAST_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/design_fast)
	$(call ci_step,model,python3 model/pnt_model.py --selftest && rm -rf $(CI_DIR)/cases \
	  && python3 model/gen_cases.py --directory $(CI_DIR)/cases > /dev/null && diff -r -q -x README.rst tests/cases $(CI_DIR)/cases)
	$(call ci_step,unit,for dir in $(filter-out $(UNIT_DIRS),$(patsubst %/,%,$(wildcard tests/unit/*/))); do \
	  echo "ci: $$dir has no Makefile or run.sh and is not run"; done; \
	  for dir in $(UNIT_DIRS); do \
	  if [ -f $$dir/Makefile ]; then $(MAKE) --no-print-directory -C $$dir || exit 1; \
	  else sh $$dir/run.sh $(CI_DIR)/unit/$$(basename $$dir) || exit 1; fi; done)
	$(call ci_step,place,$(CI_MAKE) place && $(ci_spoiled_checks))
	$(call ci_step,equiv,$(CI_MAKE) equiv && $(CI_MAKE) equiv EQUIV_SPOIL=1 EQUIV_DIR=$(CI_DIR)/equiv_spoiled)
	$(call ci_step,early,$(call ci_early,pnt pnt_fast))
	$(call ci_step,check,$(CI_MAKE) check)
	@if [ -s $(CI_DIR)/failed ]; then echo "ci: failed steps: $$(tr '\n' ' ' < $(CI_DIR)/failed)"; exit 1; fi
	@echo "ci: every step passed"

include flow/handoff.mk

# Sign-off from a clean checkout: every stage to the GDS, the sign-off command, then the project's
# own checks on that layout, which run whatever the command's verdict. SIGNOFF OPEN, with every
# failure pending, passes; SIGNOFF FAIL fails the target.
# The own checks are called as MAKE_COMMAND, not as a recursive make, because make -n runs every
# line that names MAKE, and this one would start the checks.
SIGNOFF_JOBS ?= 8
# extra words for the sign-off command, such as --record after a change that moves the figures
SIGNOFF_ARGS ?=

# One layout, signed off at both speed grades: the faster grade first, since it binds, then the
# 1.0625 GHz grade of the requirements. The own checks run on that layout at both grades.
.PHONY: signoff

signoff: gds
	@mkdir -p $(BUILD_DIR) && rm -f $(BUILD_DIR)/signoff.failed
	signoff run signoff/pnt_fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT_FAST) \
	  || echo pnt_fast >> $(BUILD_DIR)/signoff.failed
	signoff run signoff/pnt.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	  || echo pnt >> $(BUILD_DIR)/signoff.failed
	$(MAKE_COMMAND) --no-print-directory signoff-own-grades
	@if [ -f $(BUILD_DIR)/signoff.failed ]; then \
	   echo "signoff: the sign-off command failed for $$(tr '\n' ' ' < $(BUILD_DIR)/signoff.failed)"; exit 1; fi