# Implementation flow of pnt: synthesis, floorplan, power grid, placement

DESIGN := pnt
NUM_THREADS ?= 4

# Products: the released outline (pnt) and the compact derivative (pnt_compact), built from the
# same netlist sources into build folders of their own. The derivative's settings file overrides
# the outline and what follows from it, after flow/settings.tcl.
PRODUCT ?= pnt
PRODUCTS := pnt pnt_compact
ifeq ($(filter $(PRODUCTS),$(PRODUCT)),)
$(error PRODUCT is one of $(PRODUCTS), not '$(PRODUCT)')
endif
PRODUCT_SETTINGS_pnt :=
PRODUCT_SETTINGS_pnt_compact := flow/settings_compact.tcl
export PRODUCT_SETTINGS := $(PRODUCT_SETTINGS_$(PRODUCT))
SETTINGS := flow/settings.tcl $(PRODUCT_SETTINGS)
BUILD_DIR ?= build/$(PRODUCT)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

export NUM_THREADS BUILD_DIR PLATFORM_DIR

RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))
# The released layout is closed at the faster grade, whose func constraints differ from the
# 1.0625 GHz grade's only in the period and what follows from it. The derivative has only the
# 1.0625 GHz grade.
SDC_FILE_pnt := constraints/pnt_fast_func.sdc
SDC_FILE_pnt_compact := constraints/pnt_func.sdc
export SDC_FILE ?= $(SDC_FILE_$(PRODUCT))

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
$(BUILD_DIR)/floorplan/inputs.sha: $(BUILD_DIR)/synth/pnt.v $(SETTINGS) flow/setup.tcl flow/scan.tcl \
  flow/floorplan.tcl $(SDC_FILE) FORCE
	$(call write_stamp,$(LEF_FILES) $(LIB_FILES) $(DONT_USE_CELLS) $(NUM_THREADS))

$(BUILD_DIR)/floorplan/pnt.odb: export NETLIST = $(BUILD_DIR)/synth/pnt.v
$(BUILD_DIR)/floorplan/pnt.odb: $(BUILD_DIR)/floorplan/inputs.sha
	$(PNR_RUN) $(PNR_LOG) $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD_DIR)/pdn/inputs.sha: $(BUILD_DIR)/floorplan/pnt.odb $(SETTINGS) flow/setup.tcl flow/pdn.tcl FORCE
	$(call write_stamp,$(NUM_THREADS))

$(BUILD_DIR)/pdn/pnt.odb: $(BUILD_DIR)/pdn/inputs.sha
	$(PNR_RUN) $(PNR_LOG) $(@D)/pdn.log flow/pdn.tcl > /dev/null || { tail -20 $(@D)/pdn.log; exit 1; }

$(BUILD_DIR)/place/inputs.sha: $(BUILD_DIR)/pdn/pnt.odb $(SETTINGS) flow/setup.tcl flow/scan.tcl \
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
	PRODUCT=$(PRODUCT) $(PNR_RUN) $(PNR_LOG) $(BUILD_DIR)/place/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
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

$(BUILD_DIR)/cts/inputs.sha: $(BUILD_DIR)/place/pnt.odb $(SETTINGS) flow/corners.tcl $(LAYOUT_HOOKS) flow/cts.tcl \
  flow/scan.tcl flow/scan_order.tcl $(BUILD_DIR)/place/scan_chains.txt $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

# the stitch of the placement stage, written with its database
$(BUILD_DIR)/place/scan_chains.txt: $(BUILD_DIR)/place/pnt.odb ;

$(BUILD_DIR)/cts/pnt.odb: $(BUILD_DIR)/cts/inputs.sha
	$(LAYOUT_RUN) $(PNR_LOG) $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	@grep '^\(cts\|tree\|scan_order\):\|^scan order: [0-9]' $(@D)/cts.log

$(BUILD_DIR)/route/inputs.sha: $(BUILD_DIR)/cts/pnt.odb $(SETTINGS) flow/corners.tcl $(LAYOUT_HOOKS) flow/route.tcl \
  $(FUNC_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

$(BUILD_DIR)/route/pnt.odb: $(BUILD_DIR)/route/inputs.sha
	$(LAYOUT_RUN) $(PNR_LOG) $(@D)/route.log flow/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	@grep '^\(route\|global_route\|repaired\):' $(@D)/route.log

$(BUILD_DIR)/finish/inputs.sha: $(BUILD_DIR)/route/pnt.odb $(SETTINGS) flow/corners.tcl $(LAYOUT_HOOKS) flow/finish.tcl \
  $(FUNC_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

$(BUILD_DIR)/finish/pnt.odb: $(BUILD_DIR)/finish/inputs.sha
	$(LAYOUT_RUN) $(PNR_LOG) $(@D)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(@D)/finish.log; exit 1; }
	@grep '^finish:' $(@D)/finish.log

# the ECO stage writes the final database and DEF, which sign-off reads
$(BUILD_DIR)/final/inputs.sha: $(BUILD_DIR)/finish/pnt.odb $(SETTINGS) flow/corners.tcl $(LAYOUT_HOOKS) flow/eco.tcl \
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

# synchronizer MTBF at SS on the final layout, outside CI
include scripts/mtbf.mk
.PHONY: equiv
equiv: $(BUILD_DIR)/place/pnt.odb
	$(EQUIV_RUN)

# continuous integration
include scripts/ci.mk

include flow/handoff.mk
include scripts/drc.mk
include scripts/congestion.mk

# Sign-off from a clean checkout: every stage to the GDS, the sign-off command, then the project's
# own checks on that layout, which run whatever the command's verdict. SIGNOFF OPEN, with every
# failure pending, passes; SIGNOFF FAIL fails the target.
# The own checks are called as MAKE_COMMAND, not as a recursive make, because make -n runs every
# line that names MAKE, and this one would start the checks.
SIGNOFF_JOBS ?= 8
# extra words for the sign-off command, such as --record after a change that moves the figures
SIGNOFF_ARGS ?=

# A make of the derivative from this one. BUILD_DIR and SDC_FILE reach it in the environment with
# this product's values, which it would keep, so they are cleared.
DERIVATIVE_MAKE = env -u BUILD_DIR -u SDC_FILE $(MAKE_COMMAND) --no-print-directory PRODUCT=pnt_compact

# The current releases, 2.3 and 3.1, are the lane start fix made as an ECO on the layouts of
# releases 2.2 and 3.0: make rebuilds the start layout, then the ECO, and signs the ECO layout off.
# The released layout is signed off at both speed grades, the faster first since it binds, and the
# derivative at the 1.0625 GHz grade alone. The own checks run on the ECO layout, with the patched
# RTL, the ECO's chain order and its sign-off runs.
RELEASE_OWN = RELEASE_CONFIG=_eco CHECK_DB=$(ECO_DIR)/final/pnt.odb CHAIN_FILE=$(ECO_DIR)/final/scan_chains.txt \
  RTL_LIST=$(ECO_SRC)/files.f PATHS_DB=$(ECO_DIR)/final/pnt.odb POWER_DB=$(ECO_DIR)/final/pnt.odb \
  POWER_SOURCE=$(ECO_SRC) POWER_DIR=$(ECO_DIR)/power PIN_CHECK_DEF=$(ECO_DIR)/final/pnt.def \
  CHECKS_DIR=$(ECO_DIR)/checks REPORTS_DIR=$(ECO_DIR)/reports HOLD_ECO_DIR=$(ECO_DIR)
.PHONY: signoff signoff-own-release

signoff-own-release:
	$(MAKE_COMMAND) --no-print-directory signoff-own-grades $(RELEASE_OWN)

ifeq ($(PRODUCT),pnt)
signoff: eco_gds
	@mkdir -p $(BUILD_DIR) && rm -f $(BUILD_DIR)/signoff.failed
	signoff run signoff/pnt_fast_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/pnt_fast_eco \
	  || echo pnt_fast_eco >> $(BUILD_DIR)/signoff.failed
	signoff run signoff/pnt_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/pnt_eco \
	  || echo pnt_eco >> $(BUILD_DIR)/signoff.failed
	$(MAKE_COMMAND) --no-print-directory signoff-own-release || echo "own checks of pnt_eco" >> $(BUILD_DIR)/signoff.failed
	$(DERIVATIVE_MAKE) signoff || echo pnt_compact_eco >> $(BUILD_DIR)/signoff.failed
	@if [ -f $(BUILD_DIR)/signoff.failed ]; then \
	   echo "signoff: failed: $$(paste -s -d, $(BUILD_DIR)/signoff.failed | sed 's/,/, /g')"; exit 1; fi
else
signoff: eco_gds
	@mkdir -p $(BUILD_DIR) && rm -f $(BUILD_DIR)/signoff.failed
	signoff run signoff/$(PRODUCT)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(PRODUCT)_eco \
	  || echo $(PRODUCT)_eco >> $(BUILD_DIR)/signoff.failed
	$(MAKE_COMMAND) --no-print-directory signoff-own-release || echo "own checks of $(PRODUCT)_eco" >> $(BUILD_DIR)/signoff.failed
	@if [ -f $(BUILD_DIR)/signoff.failed ]; then \
	   echo "signoff: failed: $$(paste -s -d, $(BUILD_DIR)/signoff.failed | sed 's/,/, /g')"; exit 1; fi
endif
