# Synchronizer MTBF at SS on the final layout: make mtbf, outside CI

# Each product at its own grades, with the SPEF of the sign-off run at its closing grade. The
# flop characterisation takes its cells, slews and load from the layout's resolution reports, so
# each product has its own. The plan's tables are those of the released product.
MTBF_DIR_pnt := build/mtbf
MTBF_DIR_pnt_compact := $(BUILD_DIR)/mtbf
MTBF_DIR ?= $(MTBF_DIR_$(PRODUCT))
MTBF_DB ?= $(BUILD_DIR)/final/pnt.odb
MTBF_SIGNOFF ?= $(GRADE_SIGNOFF_$(CLOSING_GRADE))
MTBF_PDK ?= /opt/pdk/asap7
MTBF_THREADS := 4
MTBF_FIGURE := doc/img/mtbf_clock_to_output.png
MTBF_PLAN_pnt := --plan doc/plan.rst --figure $(MTBF_FIGURE)
MTBF_PLAN_pnt_compact :=
MTBF_SPOIL_PS ?= -400
MTBF_SDC_base := constraints/pnt_func.sdc
MTBF_SDC_fast := constraints/pnt_fast_func.sdc
MTBF_RESOLUTION = $(foreach grade,$(GRADES),$(MTBF_DIR)/$(grade)/resolution.csv)
MTBF_TABLE = python3 scripts/mtbf/table.py --characterisation $(MTBF_DIR)/characterisation.json \
  --grades $(GRADES) --resolution $(MTBF_RESOLUTION)

.PHONY: mtbf mtbf_spoiled mtbf_plan mtbf_layout

# The layout is never a prerequisite here, so that make cannot start the layout stages. Each
# timing run instead rewrites its report only where the figures changed, which keeps the SPICE
# runs from starting again on an unchanged layout.
mtbf_layout:
	@test -f $(MTBF_DB) || { echo "mtbf FAIL layout $(MTBF_DB) missing"; exit 1; }

# resolution times, one grade a session
$(MTBF_DIR)/%/resolution.csv: NUM_THREADS = $(MTBF_THREADS)
$(MTBF_DIR)/%/resolution.csv: mtbf_layout scripts/mtbf/resolution.tcl scripts/corner.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$(MTBF_DB) CHECK_CORNER=SS CHECK_SIGNOFF_DIR=$(MTBF_SIGNOFF) CHECK_REPORT_DIR=$(@D) \
	  SDC_FILE=$(MTBF_SDC_$*) MTBF_RESOLUTION=$@.new \
	  $(PNR_RUN) scripts/mtbf/resolution.tcl > $(@D)/resolution.log 2>&1 \
	  || { rm -f $@.new; grep '^mtbf' $(@D)/resolution.log || tail -5 $(@D)/resolution.log; exit 1; }
	@grep '^\(corner\|mtbf\)' $(@D)/resolution.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MTBF_DIR)/fast/resolution.csv: | $(MTBF_DIR)/base/resolution.csv

# flop characterisation, four ngspice runs side by side
$(MTBF_DIR)/characterisation.json: $(MTBF_RESOLUTION) scripts/mtbf/characterise.py
	python3 scripts/mtbf/characterise.py --resolution $(filter %.csv,$^) --pdk $(MTBF_PDK) \
	  --out-dir $(MTBF_DIR)/spice --json $@.new --jobs $(MTBF_THREADS)
	@mv $@.new $@

$(MTBF_DIR)/clock_to_output.png: $(MTBF_DIR)/characterisation.json scripts/mtbf/figure.py
	python3 scripts/mtbf/figure.py --characterisation $< --out $@ \
	  --run "make mtbf at commit $$(git rev-parse --short HEAD), $(MTBF_DB)"

# The plan's section must hold the released product's current tables and show the figure.
mtbf: $(MTBF_DIR)/characterisation.json $(MTBF_DIR)/clock_to_output.png
	$(MTBF_TABLE) --out-dir $(MTBF_DIR) $(MTBF_PLAN_$(PRODUCT))

# must fail: every resolution time shortened by MTBF_SPOIL_PS
mtbf_spoiled: $(MTBF_DIR)/characterisation.json
	$(MTBF_TABLE) --out-dir $(MTBF_DIR)/spoiled --shift-ps $(MTBF_SPOIL_PS)

# the tables and the figure into the plan
mtbf_plan: $(MTBF_DIR)/characterisation.json $(MTBF_DIR)/clock_to_output.png
	@test -n "$(MTBF_PLAN_$(PRODUCT))" || { echo "mtbf FAIL the plan holds the tables of pnt, not of $(PRODUCT)"; exit 1; }
	@mkdir -p $(dir $(MTBF_FIGURE))
	cp $(MTBF_DIR)/clock_to_output.png $(MTBF_FIGURE)
	$(MTBF_TABLE) --out-dir $(MTBF_DIR) --plan doc/plan.rst --update-plan
