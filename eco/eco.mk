# A functional ECO on the release's final database. The RTL and bench changes are patches in eco/
# applied to copies under ECO_DIR, the patched RTL is synthesized as the release RTL is, and the ECO
# stage takes the release's final database to its own final database and GDS. Release 1.2 was made
# so, and its patches and configuration stand at its own commit.

ECO_DIR ?= build/pnt_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= $(wildcard eco/*.patch)
ECO_TESTS ?= $(wildcard eco/tests.txt)
TB_FILES := $(shell find tb -type f -not -name pending | sort)

.PHONY: eco_sources eco_synth eco_layout eco_gds

$(ECO_SRC)/inputs.sha: $(ECO_PATCHES) $(ECO_TESTS) eco/design.py design.json $(RTL_LIST) $(RTL_FILES) $(TB_FILES) FORCE
	$(call write_stamp,)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(RTL_LIST) > $(ECO_SRC)/files.f
	python3 eco/design.py --design design.json --source $(ECO_SRC) $(if $(ECO_TESTS),--tests $(ECO_TESTS)) --out $@

eco_sources: $(ECO_SRC)/design.json

eco_synth: eco_sources
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_LIST=$(ECO_SRC)/files.f NUM_THREADS=$(NUM_THREADS) \
	  $(ECO_DIR)/synth/pnt.v

# The rest only in the top make: eco_synth runs make again with BUILD_DIR=$(ECO_DIR).
ifneq ($(BUILD_DIR),$(ECO_DIR))

# changed cones: the start netlist against the new one, with the cells that the start layout holds
ECO_START := $(BUILD_DIR)/final
ECO_CONES := $(ECO_DIR)/cones/cones.tcl

$(ECO_DIR)/cones/layout_cells.txt: $(ECO_START)/pnt.def
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2 }' $< \
	  | sed 's/\\//g' > $@

# The start is the layout's own netlist, not its synthesis: the layout's repairs rewire inverters and
# buffers, so a cell of the start synthesis can drive another function in the layout.
$(ECO_DIR)/cones/start.v: $(ECO_START)/pnt.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_NETLIST=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/start_netlist.log 2>&1 \
	  || { tail -5 $(@D)/start_netlist.log; exit 1; }

$(ECO_CONES): $(ECO_DIR)/cones/start.v $(ECO_DIR)/synth/pnt.v $(ECO_DIR)/cones/layout_cells.txt flow/eco_cones.py
	python3 flow/eco_cones.py --start $(ECO_DIR)/cones/start.v --new $(ECO_DIR)/synth/pnt.v \
	  --lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES)) --lib $(filter-out %fakeram_256x128.lib %fakeram_32x46.lib,$(LIB_FILES)) \
	  --layout_cells $(ECO_DIR)/cones/layout_cells.txt --out $@ > $(@D)/cones.log || { cat $(@D)/cones.log; exit 1; }
	@cat $(@D)/cones.log

$(ECO_DIR)/synth/pnt.v: eco_synth

# the ECO stage on the release's final database
ECO_ENV = BUILD_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START)/pnt.odb ECO_CONES=$(ECO_CONES) \
  ECO_START_CHAINS=$(BUILD_DIR)/place/scan_chains.txt

$(ECO_DIR)/final/inputs.sha: $(ECO_START)/pnt.odb $(ECO_CONES) $(BUILD_DIR)/place/scan_chains.txt flow/settings.tcl \
  flow/corners.tcl flow/scan.tcl $(LAYOUT_HOOKS) flow/eco_change.tcl flow/eco_spares.tcl $(FUNC_SDC) FORCE
	$(call write_stamp,$(FAST_LIB_FILES) $(LAYOUT_THREADS))

$(ECO_DIR)/final/pnt.def: $(ECO_DIR)/final/inputs.sha
	$(ECO_ENV) $(LAYOUT_RUN) $(PNR_LOG) $(@D)/eco_change.log flow/eco_change.tcl > /dev/null \
	  || { tail -20 $(@D)/eco_change.log; exit 1; }
	@grep '^\(eco_change\|spares\):' $(@D)/eco_change.log

$(ECO_DIR)/final/pnt.odb: $(ECO_DIR)/final/pnt.def

$(ECO_DIR)/final/pnt.gds: $(ECO_DIR)/final/pnt.def flow/stream.py
	$(STREAM_RUN) flow/stream.py -rd def=$< -rd gds=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LEF_FILES)" -rd layouts="$(CELL_LAYOUTS)" > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@grep '^stream:' $(@D)/stream.log

# the routed view, and the ECO's cells over the start layout
$(ECO_DIR)/final/pnt.png: $(ECO_DIR)/final/pnt.def flow/picture.tcl
	BUILD_DIR=$(ECO_DIR) STAGE=final $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

$(ECO_DIR)/final/eco_view.png: $(ECO_DIR)/final/pnt.def $(ECO_START)/pnt.def flow/eco_view.py flow/floorplan_view.py
	python3 flow/eco_view.py --def $< --start $(ECO_START)/pnt.def --lef $(LEF_FILES) --out $@

eco_layout: gds $(ECO_DIR)/final/pnt.def
eco_gds: eco_layout $(ECO_DIR)/final/pnt.gds $(ECO_DIR)/final/pnt.png $(ECO_DIR)/final/eco_view.png

endif
