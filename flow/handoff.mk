# Hand-off views for channel integration, written from the product's layout (HANDOFF_FROM may name
# another routed final stage), then read back and checked by make handoff-check. The released
# layout is signed off at two speed grades, so mode func is handed off twice, as func (1.0625 GHz)
# and as fast_func (1.1875 GHz), each from its own constraints file. The derivative has func and
# shift alone.
# The LEF abstract is checked against the one recorded for the product's outline and pins, for the
# released product release 2.1's (which is release 2.0's); a difference fails the check until it is
# listed with its cause.
HANDOFF_FROM ?= $(BUILD_DIR)/final
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
LEF_RECORD_pnt := floorplan/lef_release.sha256
LEF_RECORD_pnt_compact := floorplan/lef_compact.sha256
LEF_RELEASE ?= $(LEF_RECORD_$(PRODUCT))
LEF_CHECK = $(basename $(notdir $(LEF_RELEASE)))
HANDOFF_MODES_pnt := func fast_func shift
HANDOFF_MODES_pnt_compact := func shift
HANDOFF_MODES := $(HANDOFF_MODES_$(PRODUCT))
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENV = HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DB=$(HANDOFF_FROM)/pnt.odb HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_WORK=$(HANDOFF_WORK)
HANDOFF_RUN = $(HANDOFF_ENV) $(PNR_RUN) $(PNR_LOG)
# The latency report comes from the RTL workload run with the FIFO probes (tests/unit/latency), which
# gives both references, the lane pins and the FIFO read side. HANDOFF_LATENCY_REPORT names another
# report of the same format instead.
HANDOFF_LATENCY_REPORT ?=
# the RTL of that run, for an ECO its patched copy
HANDOFF_RTL_LIST ?= rtl/files.f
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
	     RTL_LIST=$(HANDOFF_RTL_LIST) \
	     > $(HANDOFF_WORK)/latency.log 2>&1 || { tail -20 $(HANDOFF_WORK)/latency.log; exit 1; }; \
	   cp $(HANDOFF_WORK)/latency/latency_report.txt $(HANDOFF_DIR)/latency.txt || exit 1; \
	 fi
	$(MAKE_COMMAND) --no-print-directory handoff-check
	$(HANDOFF_ENV) HANDOFF_PRODUCT=$(PRODUCT) HANDOFF_MODES="$(HANDOFF_MODES)" tclsh flow/handoff_manifest.tcl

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
	 $(foreach mode,$(HANDOFF_MODES),&& python3 flow/handoff_spoil.py sdc $(HANDOFF_DIR)/pnt_$(mode).sdc $$spoiled/pnt_$(mode).sdc) \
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
	-@$(HANDOFF_CHECK) $(LEF_CHECK) pass $(HANDOFF_CHECKS) scripts/lef_release_check.sh $(HANDOFF_DIR)/pnt.lef \
	   $(LEF_RELEASE)
	-@$(HANDOFF_CHECK) $(LEF_CHECK)_spoiled fail $(HANDOFF_CHECKS) scripts/lef_release_check.sh \
	   $(HANDOFF_CHECKS)/spoiled/pnt.lef $(LEF_RELEASE)
	-@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	   $(HANDOFF_CHECK) liberty_$${mode}_$$corner pass $(HANDOFF_CHECKS) \
	     $(HANDOFF_SET) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(STA_RUN) flow/handoff_check.tcl; \
	 done; done
	-@for mode in $(HANDOFF_MODES); do \
	   $(HANDOFF_CHECK) liberty_spoiled_$$mode fail $(HANDOFF_CHECKS) \
	     $(HANDOFF_SET) HANDOFF_MODE=$$mode HANDOFF_CORNER=SS HANDOFF_VIEW=$(HANDOFF_DIR)/pnt_$${mode}_FF.lib $(STA_RUN) \
	       flow/handoff_check.tcl; \
	 done
	-@for mode in $(HANDOFF_MODES); do \
	   $(HANDOFF_CHECK) sdc_$$mode pass $(HANDOFF_CHECKS) $(HANDOFF_SET) HANDOFF_SDC=$(HANDOFF_DIR)/pnt_$$mode.sdc \
	     $(STA_RUN) flow/handoff_sdc_check.tcl; \
	 done
	-@for mode in $(HANDOFF_MODES); do \
	   $(HANDOFF_CHECK) sdc_spoiled_$$mode fail $(HANDOFF_CHECKS) \
	     $(HANDOFF_SET) HANDOFF_SDC=$(HANDOFF_CHECKS)/spoiled/pnt_$$mode.sdc $(STA_RUN) flow/handoff_sdc_check.tcl; \
	 done
	-@$(HANDOFF_CHECK) reports pass $(HANDOFF_CHECKS) \
	   tclsh flow/handoff_report_check.tcl $(HANDOFF_DIR)/lane_spread.txt $(HANDOFF_DIR)/latency.txt
	-@$(HANDOFF_CHECK) reports_spoiled_spread fail $(HANDOFF_CHECKS) \
	   tclsh flow/handoff_report_check.tcl $(HANDOFF_CHECKS)/spoiled/lane_spread.txt $(HANDOFF_DIR)/latency.txt
	-@$(HANDOFF_CHECK) reports_spoiled_latency fail $(HANDOFF_CHECKS) \
	   tclsh flow/handoff_report_check.tcl $(HANDOFF_DIR)/lane_spread.txt $(HANDOFF_CHECKS)/spoiled/latency.txt
	@if [ -s $(HANDOFF_CHECKS)/failed ]; then echo "handoff-check: failed: $$(tr '\n' ' ' < $(HANDOFF_CHECKS)/failed)"; exit 1; fi
	@echo "handoff-check: every view check passed, and failed on its spoiled input"

# The derivative's abstract is recorded from a hand-off whose every other check passed, and held
# from then on like the released one, whose record is never rewritten.
.PHONY: lef_record

lef_record:
	@test "$(LEF_RELEASE)" != "$(LEF_RECORD_pnt)" || { echo "lef_record: $(LEF_RELEASE) is the released record"; exit 1; }
	@test -s $(HANDOFF_CHECKS)/results.txt && test -s $(HANDOFF_DIR)/pnt.lef \
	  || { echo "lef_record: no checked hand-off in $(HANDOFF_DIR)"; exit 1; }
	@others=$$(grep -v -x '$(LEF_CHECK)' $(HANDOFF_CHECKS)/failed 2>/dev/null | tr '\n' ' '); \
	 [ -z "$$others" ] || { echo "lef_record: the hand-off failed $$others"; exit 1; }
	@{ echo "# SHA-256 of the LEF abstract of $(PRODUCT) (make handoff PRODUCT=$(PRODUCT) on its layout at"; \
	   echo "# $$(git rev-parse --short HEAD)), which every later layout of its outline and pins keeps byte for byte;"; \
	   echo "# read by scripts/lef_release_check.sh"; \
	   echo "$$(sha256sum < $(HANDOFF_DIR)/pnt.lef | cut -d' ' -f1)  pnt.lef"; } > $(LEF_RELEASE)
	@cat $(LEF_RELEASE)
