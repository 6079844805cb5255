# The project's own sign-off checks, beside the sign-off command: make signoff-own

# Speed grades
# The released layout is signed off at 1.0625 GHz (base, run in SIGNOFF_OUT) and at 1.1875 GHz
# (fast, run in SIGNOFF_OUT_FAST), from signoff/pnt.toml and signoff/pnt_fast.toml, or from a
# metal-only ECO's configurations (RELEASE_CONFIG = _eco, none in this release). The compact
# derivative has the base grade alone, from signoff/pnt_compact.toml. GRADE picks what the checks
# below take from one of those runs, by default the grade that the product's layout is closed at.
PRODUCT_GRADES_pnt := base fast
PRODUCT_GRADES_pnt_compact := base
GRADES := $(PRODUCT_GRADES_$(PRODUCT))
CLOSING_GRADE_pnt := fast
CLOSING_GRADE_pnt_compact := base
CLOSING_GRADE := $(CLOSING_GRADE_$(PRODUCT))
OTHER_GRADES := $(filter-out $(CLOSING_GRADE),$(GRADES))
GRADE ?= $(CLOSING_GRADE)
RELEASE_CONFIG ?=
SIGNOFF_OUT ?= build/signoff/$(PRODUCT)$(RELEASE_CONFIG)
SIGNOFF_OUT_FAST ?= build/signoff/$(DESIGN)_fast$(RELEASE_CONFIG)

GRADE_CLOCK_base := 1.0625 GHz
GRADE_SDC_base := constraints/pnt_func.sdc
GRADE_PERIOD_NS_base := 0.94118
GRADE_CONFIG_base := signoff/$(PRODUCT)$(RELEASE_CONFIG).toml
GRADE_SIGNOFF_base = $(SIGNOFF_OUT)
# standard-cell power at SS: the release 2.2 targets, which the derivative keeps
GRADE_POWER_MW_base := 9.6

GRADE_CLOCK_fast := 1.1875 GHz
GRADE_SDC_fast := constraints/pnt_fast_func.sdc
GRADE_PERIOD_NS_fast := 0.8421
GRADE_CONFIG_fast := signoff/$(DESIGN)_fast$(RELEASE_CONFIG).toml
GRADE_SIGNOFF_fast = $(SIGNOFF_OUT_FAST)
GRADE_POWER_MW_fast := 10.6

ifneq ($(words $(GRADE)) $(words $(filter $(GRADES),$(GRADE))),1 1)
$(error GRADE of $(PRODUCT) is one of $(GRADES), not '$(GRADE)')
endif

# These expand where they are used, so that a target's own GRADE takes effect.
CHECK_SDC = $(GRADE_SDC_$(GRADE))
BENCH_PERIOD_NS = $(GRADE_PERIOD_NS_$(GRADE))
POWER_LIMIT_MW = $(GRADE_POWER_MW_$(GRADE))
CHECK_SIGNOFF = $(GRADE_SIGNOFF_$(GRADE))

CHECKS_DIR_pnt := build/checks
CHECKS_DIR_pnt_compact := $(BUILD_DIR)/checks
CHECKS_DIR ?= $(CHECKS_DIR_$(PRODUCT))
REPORTS_DIR ?= $(BUILD_DIR)/reports
CHECK_TIMEOUT ?= 900

# the latest layout stage that has been written
CHECK_STAGE ?= $(firstword $(foreach stage,final finish route cts place,$(if $(wildcard $(BUILD_DIR)/$(stage)/pnt.odb),$(stage))))
CHECK_DB ?= $(BUILD_DIR)/$(CHECK_STAGE)/pnt.odb
CHAIN_FILE ?= $(BUILD_DIR)/cts/scan_chains.txt

# the kit's cell models and the project's macro models
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020, \
  $(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_32x46.v

# Scan shift, X after reset, the SLVT share and the pins read neither constraints nor parasitics, so their
# results are the same at both grades, and signoff-own-grades runs them at the closing grade alone.
OWN_CHECKS ?= scan_shift xcheck clock_report lane_spread vt_share worst_paths pin_check
GRADED_CHECKS := clock_report lane_spread worst_paths
.PHONY: scan_shift xcheck clock_report lane_spread vt_share signoff-own signoff-own-grades checks-selftest

# scan shift through all 16 chains of the stitched netlist
scan_shift:
	@mkdir -p $(CHECKS_DIR)/scan
	@{ CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECKS_DIR)/scan/pnt.v CHAIN_FILE=$(CHAIN_FILE) NETLIST_SPOIL=$(NETLIST_SPOIL) \
	     $(PNR_RUN) scripts/write_netlist.tcl \
	   && tclsh scripts/scan_table.tcl $(CHAIN_FILE) $(CHECKS_DIR)/scan/chains.hex $(CHECK_DB) \
	   && timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_DIR)/scan/pnt.v \
	        tests/scan/pnt_scan_tb.sv --top pnt_scan_tb --seed 1 +chains=$(CHECKS_DIR)/scan/chains.hex; \
	 } > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	 scripts/own_result.sh scan_shift $$? $(CHECKS_DIR)/scan_shift.result $(CHECKS_DIR)/scan/shift.log

# control outputs after reset, four states from X, on the RTL and on the netlist
xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_OPTIONS) -f $(RTL_LIST) $(MACRO_MODELS) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	   scripts/pnt_xcheck_tb.sv --top pnt_xcheck_tb --seed 1 > $(CHECKS_DIR)/xcheck/rtl.log 2>&1; \
	 rtl=$$?; \
	 { CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECKS_DIR)/xcheck/pnt.v NETLIST_SPOIL=$(NETLIST_SPOIL) $(PNR_RUN) scripts/write_netlist.tcl \
	   && timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_DIR)/xcheck/pnt.v \
	        scripts/pnt_xcheck_tb.sv --top pnt_xcheck_tb --seed 1; \
	 } > $(CHECKS_DIR)/xcheck/netlist.log 2>&1; \
	 scripts/own_result.sh xcheck $$rtl$$? $(CHECKS_DIR)/xcheck.result $(CHECKS_DIR)/xcheck/rtl.log $(CHECKS_DIR)/xcheck/netlist.log

# clock insertion and skew, one corner a session
clock_report:
	@mkdir -p $(CHECKS_DIR)/clock
	@status=; \
	 for corner in SS FF; do \
	   CHECK_DB=$(CHECK_DB) CHECK_CORNER=$$corner CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_REPORT_DIR=$(CHECKS_DIR)/clock \
	   SDC_FILE=$(CHECK_SDC) \
	     timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/$$corner.log 2>&1; \
	   status=$$status$$?; \
	 done; \
	 scripts/own_result.sh clock_report "$$status" $(CHECKS_DIR)/clock_report.result $(CHECKS_DIR)/clock/SS.log $(CHECKS_DIR)/clock/FF.log

# data-to-clock spread in each lane, one of the hand-off reports
lane_spread:
	@mkdir -p $(CHECKS_DIR)/lane $(REPORTS_DIR)
	@status=; \
	 for corner in SS FF; do \
	   CHECK_DB=$(CHECK_DB) CHECK_CORNER=$$corner CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_REPORT_DIR=$(CHECKS_DIR)/lane \
	   SDC_FILE=$(CHECK_SDC) \
	     timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/lane_spread.tcl > $(CHECKS_DIR)/lane/$$corner.log 2>&1; \
	   status=$$status$$?; \
	 done; \
	 { echo "Data-to-clock arrival spread at the capture registers of each receive lane, limit 50 ps, with"; \
	   echo "the constraints $(CHECK_SDC) ($(GRADE_CLOCK_$(GRADE)))"; \
	   echo "Each figure is the data arrival at a capture register's D pin less its clock arrival at CLK, both"; \
	   echo "counted from the forwarded edge at the pins. The spread is the highest less the lowest in a lane."; \
	   for corner in SS FF; do echo; cat $(CHECKS_DIR)/lane/lane_spread_$$corner.txt 2>/dev/null || echo "Corner $$corner: no report"; done; \
	 } > $(REPORTS_DIR)/lane_spread.txt; \
	 scripts/own_result.sh lane_spread "$$status" $(CHECKS_DIR)/lane_spread.result $(CHECKS_DIR)/lane/SS.log $(CHECKS_DIR)/lane/FF.log

# SLVT share of the instances
vt_share:
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_DB) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.log 2>&1; \
	 scripts/own_result.sh vt_share $$? $(CHECKS_DIR)/vt_share.result $(CHECKS_DIR)/vt_share.log

# Every own check, one line each in the report. The checks are called as MAKE_COMMAND, so that
# make -n prints them and writes no result.
signoff-own:
	@mkdir -p $(CHECKS_DIR) $(REPORTS_DIR)
	@status=0; \
	 for check in $(OWN_CHECKS); do \
	   rm -f $(CHECKS_DIR)/$$check.result; \
	   $(MAKE_COMMAND) --no-print-directory $$check > /dev/null 2>&1 || status=1; \
	   [ -s $(CHECKS_DIR)/$$check.result ] || { echo "$$check FAIL did not run" > $(CHECKS_DIR)/$$check.result; status=1; }; \
	 done; \
	 { echo "# own checks of $(PRODUCT) on $(CHECK_DB) at $(GRADE_CLOCK_$(GRADE)) ($(GRADE)), sign-off run $(CHECK_SIGNOFF)"; \
	   cat $(foreach check,$(OWN_CHECKS),$(CHECKS_DIR)/$(check).result); } > $(REPORTS_DIR)/own.txt; \
	 cat $(REPORTS_DIR)/own.txt; \
	 exit $$status

# The own checks and the power report at every grade of the product, each grade in its own folder
# under CHECKS_DIR and REPORTS_DIR: every check at the closing grade, the graded ones at the other.
# The checks are called as MAKE_COMMAND, so that make -n only prints them.
GRADE_RESULTS = $(foreach check,$(OWN_CHECKS) power_report,$(CHECKS_DIR)/$(CLOSING_GRADE)/$(check).result) \
  $(foreach grade,$(OTHER_GRADES),$(foreach check,$(GRADED_CHECKS) power_report,$(CHECKS_DIR)/$(grade)/$(check).result))

GRADES_TITLE = own checks and power of $(PRODUCT) on $(CHECK_DB) at $(if $(OTHER_GRADES),both speed grades,$(GRADE_CLOCK_$(CLOSING_GRADE)) ($(CLOSING_GRADE)))
GRADES_NOTE = scan_shift, xcheck and vt_share do not depend on the grade and ran at the $(CLOSING_GRADE) grade alone

signoff-own-grades:
	@mkdir -p $(foreach grade,$(GRADES),$(CHECKS_DIR)/$(grade)) $(REPORTS_DIR)
	@rm -f $(GRADE_RESULTS)
	@status=0; \
	 $(MAKE_COMMAND) --no-print-directory signoff-own GRADE=$(CLOSING_GRADE) \
	   CHECKS_DIR=$(CHECKS_DIR)/$(CLOSING_GRADE) REPORTS_DIR=$(REPORTS_DIR)/$(CLOSING_GRADE) > /dev/null 2>&1 || status=1; \
	 $(foreach grade,$(OTHER_GRADES),$(MAKE_COMMAND) --no-print-directory signoff-own GRADE=$(grade) OWN_CHECKS="$(GRADED_CHECKS)" \
	   CHECKS_DIR=$(CHECKS_DIR)/$(grade) REPORTS_DIR=$(REPORTS_DIR)/$(grade) > /dev/null 2>&1 || status=1;) \
	 for grade in $(GRADES); do \
	   $(MAKE_COMMAND) --no-print-directory power_report GRADE=$$grade > $(CHECKS_DIR)/$$grade/power_report.log 2>&1; \
	   scripts/own_result.sh power_report $$? $(CHECKS_DIR)/$$grade/power_report.result \
	     $(CHECKS_DIR)/$$grade/power_report.log > /dev/null || status=1; \
	 done; \
	 { echo "# $(GRADES_TITLE)"; \
	   $(if $(OTHER_GRADES),echo "# $(GRADES_NOTE)";) \
	   for result in $(GRADE_RESULTS); do \
	     grade=$$(basename $$(dirname $$result)); \
	     if [ -s $$result ]; then echo "$$grade $$(cat $$result)"; \
	     else echo "$$grade $$(basename $$result .result) FAIL did not run"; status=1; fi; \
	   done; \
	 } > $(REPORTS_DIR)/own_grades.txt; \
	 cat $(REPORTS_DIR)/own_grades.txt; \
	 exit $$status

# Each check once on a spoiled input, where it must fail with its figure: a chain with one scan input
# moved, out_valid's register without its reset (netlist and RTL), clock buffers at the weakest drive,
# one capture register clocked from the pin, and every cell that can be SLVT made so. The clock and
# lane runs need a stage with a clock tree.
SELFTEST_DIR := $(CHECKS_DIR)/selftest

$(SELFTEST_DIR)/rtl/files.f: $(RTL_LIST) rtl/pnt_output.sv
	@mkdir -p $(@D)
	@grep -v "out_valid <= 1'b0;" rtl/pnt_output.sv > $(@D)/pnt_output.sv
	@cmp -s rtl/pnt_output.sv $(@D)/pnt_output.sv && { echo "selftest: no reset line of out_valid found"; exit 1; } || true
	@sed 's#^rtl/pnt_output.sv#$(@D)/pnt_output.sv#' $(RTL_LIST) > $@

$(SELFTEST_DIR)/%/spoiled.odb: $(CHECK_DB) scripts/spoil_layout.tcl
	@mkdir -p $(@D)
	@CHECK_DB=$(CHECK_DB) LAYOUT_SPOIL=$* SPOILED_DB=$@ $(PNR_RUN) scripts/spoil_layout.tcl > $(@D)/spoil.log 2>&1 \
	  || { tail -3 $(@D)/spoil.log; exit 1; }

checks-selftest: $(foreach kind,clock lane vt,$(SELFTEST_DIR)/$(kind)/spoiled.odb) $(SELFTEST_DIR)/rtl/files.f
	@status=0; \
	 scripts/own_selftest.sh scan_shift 'FAIL 1 of 16 chains mismatched' $(SELFTEST_DIR)/scan NETLIST_SPOIL=scan || status=1; \
	 scripts/own_selftest.sh xcheck 'netlist: [0-9]+ of [0-9]+ samples with an unknown' $(SELFTEST_DIR)/reset NETLIST_SPOIL=reset || status=1; \
	 scripts/own_selftest.sh xcheck 'rtl: [0-9]+ of [0-9]+ samples with an unknown' $(SELFTEST_DIR)/rtl RTL_LIST=$(SELFTEST_DIR)/rtl/files.f || status=1; \
	 scripts/own_selftest.sh clock_report 'FAIL SS: core_clk insertion [0-9.]+ ps' $(SELFTEST_DIR)/clock CHECK_DB=$(SELFTEST_DIR)/clock/spoiled.odb CHECK_PARASITICS=estimate || status=1; \
	 scripts/own_selftest.sh lane_spread 'FAIL SS: [0-9.]+ ps on lane 0' $(SELFTEST_DIR)/lane CHECK_DB=$(SELFTEST_DIR)/lane/spoiled.odb CHECK_PARASITICS=estimate || status=1; \
	 scripts/own_selftest.sh vt_share 'FAIL [0-9.]+% SLVT' $(SELFTEST_DIR)/vt CHECK_DB=$(SELFTEST_DIR)/vt/spoiled.odb || status=1; \
	 exit $$status

# Five worst setup paths at SS and hold paths at FF of each mode on the final layout, with the
# sign-off run's parasitics, and the hold buffers that each stage added. A stage's count from its
# database must match the repairs' own count in its log.
PATHS_DB ?= $(BUILD_DIR)/final/pnt.odb
HOLD_STAGES := place cts route finish final
HOLD_BUFFER_LIMIT := 300
# the build folder of a functional ECO on the final layout, whose stage is then counted too
HOLD_ECO_DIR ?=
comma := ,
.PHONY: worst_paths

worst_paths:
	@mkdir -p $(CHECKS_DIR)/paths $(REPORTS_DIR)
	@rm -f $(CHECKS_DIR)/paths/*.txt $(CHECKS_DIR)/paths/*.part
	@status=; \
	 for mode in func shift; do \
	   case $$mode in shift) sdc=$(SHIFT_SDC);; *) sdc=$(CHECK_SDC);; esac; \
	   for corner in SS FF; do \
	     PATHS_MODE=$$mode PATHS_SDC=$$sdc CHECK_DB=$(PATHS_DB) CHECK_CORNER=$$corner CHECK_SIGNOFF_DIR=$(CHECK_SIGNOFF) \
	     CHECK_REPORT_DIR=$(CHECKS_DIR)/paths \
	       timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/worst_paths.tcl > $(CHECKS_DIR)/paths/$${mode}_$$corner.log 2>&1; \
	     status=$$status$$?; \
	   done; \
	 done; \
	 { previous=0; found=0; \
	   printf "%-8s %12s %6s %10s\n" stage database added "log" > $(CHECKS_DIR)/paths/hold_buffers.txt; \
	   added_eco=0; \
	   for stage in $(HOLD_STAGES) $(if $(HOLD_ECO_DIR),eco); do \
	     case $$stage in \
	       eco) log=$(HOLD_ECO_DIR)/final/eco_change.log; db=$(HOLD_ECO_DIR)/final/pnt.odb;; \
	       final) log=$(BUILD_DIR)/final/eco.log; db=$(BUILD_DIR)/final/pnt.odb;; \
	       *) log=$(BUILD_DIR)/$$stage/$$stage.log; db=$(BUILD_DIR)/$$stage/pnt.odb;; \
	     esac; \
	     count=$$(CHECK_DB=$$db timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_buffers.tcl 2>&1 | sed -n 's/^hold_buffers //p'); \
	     logged=$$([ -s $$log ] && awk '/Inserted [0-9]+ hold buffers/ { sum += $$(NF - 2) } END { print sum + 0 }' $$log); \
	     if [ -z "$$count" ] || [ -z "$$logged" ]; then echo "worst_paths FAIL hold buffers: no count for stage $$stage"; found=1; break; fi; \
	     printf "%-8s %12d %6d %10d\n" $$stage $$count $$((count - previous)) $$logged >> $(CHECKS_DIR)/paths/hold_buffers.txt; \
	     if [ $$((count - previous)) -ne $$logged ]; then echo "worst_paths FAIL hold buffers: $$stage added $$((count - previous)), its log $$logged"; found=1; fi; \
	     eval "added_$$stage=$$((count - previous))"; \
	     previous=$$count; \
	   done; \
	   if [ $$found = 0 ] && [ $$count -gt $(HOLD_BUFFER_LIMIT) ]; then \
	     echo "worst_paths FAIL hold buffers: $$count in the final layout, limit $(HOLD_BUFFER_LIMIT)"; found=1; fi; \
	   [ $$found = 0 ] && echo "worst_paths PASS hold buffers added by the clock stage $$added_cts, by the ECO stage" \
	     "$$added_final$(if $(HOLD_ECO_DIR),$(comma) by the functional ECO $$added_eco), $$count in the final layout" \
	     "(limit $(HOLD_BUFFER_LIMIT))"; \
	 } > $(CHECKS_DIR)/paths/hold_buffers.log; \
	 status=$$status$$?; \
	 { echo "Worst paths of $(PRODUCT) on $(PATHS_DB), with the sign-off run's parasitics under $(CHECK_SIGNOFF)"; \
	   echo "and the func constraints $(CHECK_SDC) ($(GRADE_CLOCK_$(GRADE)))"; \
	   echo; \
	   echo "Worst slack in ps, over every path group"; \
	   echo; \
	   printf "%-6s %-6s %8s %8s\n" mode corner setup hold; \
	   for mode in func shift; do for corner in SS FF; do \
	     cat $(CHECKS_DIR)/paths/slack_$${mode}_$$corner.txt 2>/dev/null || echo "$$mode $$corner: no figures"; \
	   done; done; \
	   for mode in func shift; do for corner in SS FF; do \
	     echo; cat $(CHECKS_DIR)/paths/paths_$${mode}_$$corner.txt 2>/dev/null || echo "Mode $$mode, corner $$corner: no report"; \
	   done; done; \
	   echo; \
	   echo "Hold buffers (named hold and a number) in each stage's database, the number that stage added, and the"; \
	   echo "number its log reports inserted. The final layout may hold at most $(HOLD_BUFFER_LIMIT)."; \
	   echo; \
	   cat $(CHECKS_DIR)/paths/hold_buffers.txt; \
	 } > $(REPORTS_DIR)/worst_paths.txt; \
	 scripts/own_result.sh worst_paths "$$status" $(CHECKS_DIR)/worst_paths.result \
	   $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECKS_DIR)/paths/$(mode)_$(corner).log)) $(CHECKS_DIR)/paths/hold_buffers.log

# Hold buffers of the final layout: the stage that inserted each, the endpoints it serves, and the
# mode and corner whose check fails with its chain bypassed, timed with the sign-off run's SPEF.
# TRACE_LAYOUT holds the stage folders, TRACE_SIGNOFF the sign-off run of its final layout.
TRACE_LAYOUT ?= $(BUILD_DIR)
TRACE_SIGNOFF ?= $(CHECK_SIGNOFF)
TRACE_DIR = $(CHECKS_DIR)/hold
TRACE_STAGES := cts route finish final
TRACE_SESSIONS := func_SS func_FF shift_SS shift_FF
.PHONY: hold_trace hold_trace-eco hold_trace-repair hold_trace-selftest

hold_trace:
	@mkdir -p $(TRACE_DIR) $(REPORTS_DIR)
	@status=; \
	 for stage in $(TRACE_STAGES); do \
	   TRACE_STEP=stage TRACE_DB=$(TRACE_LAYOUT)/$$stage/pnt.odb TRACE_OUT=$(TRACE_DIR)/$$stage.tsv \
	     timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_trace.tcl > $(TRACE_DIR)/stage_$$stage.log 2>&1; \
	   status=$$status$$?; \
	 done; \
	 for session in $(TRACE_SESSIONS); do \
	   mode=$${session%_*}; corner=$${session#*_}; \
	   case $$mode in shift) sdc=$(SHIFT_SDC);; *) sdc=$(CHECK_SDC);; esac; \
	   TRACE_STEP=time TRACE_DB=$(TRACE_LAYOUT)/final/pnt.odb TRACE_MODE=$$mode TRACE_CORNER=$$corner TRACE_SDC=$$sdc \
	   TRACE_SPEF=$(TRACE_SIGNOFF)/parasitics/$$corner.spef TRACE_OUT=$(TRACE_DIR)/trace_$$session.tsv \
	   TRACE_LINKS=$(TRACE_DIR)/links_$$session.tsv TRACE_ENDPOINTS=$(TRACE_DIR)/endpoints_$$session.tsv \
	     timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_trace.tcl > $(TRACE_DIR)/time_$$session.log 2>&1; \
	   status=$$status$$?; \
	 done; \
	 python3 scripts/hold_table.py --stages $(TRACE_DIR) --timing $(TRACE_DIR) --buffers $(REPORTS_DIR)/hold_buffers.tsv \
	   --endpoints $(REPORTS_DIR)/hold_endpoints.tsv --report $(REPORTS_DIR)/hold_trace.txt > $(TRACE_DIR)/table.log 2>&1; \
	 status=$$status$$?; \
	 scripts/own_result.sh hold_trace "$$status" $(CHECKS_DIR)/hold_trace.result $(TRACE_DIR)/table.log \
	   $(foreach stage,$(TRACE_STAGES),$(TRACE_DIR)/stage_$(stage).log) $(foreach session,$(TRACE_SESSIONS),$(TRACE_DIR)/time_$(session).log)

# The ECO stage's view of its starting database: hold slack of every endpoint with no wires (what
# its miss count saw), with the extraction, and with global-route estimates as the routing stage
# repaired; then the final layout as the flow extracts it, against the sign-off's figures. It reads
# the tables of make hold_trace.
hold_trace-eco:
	@status=; \
	 for mode in func shift; do \
	   for parasitics in none extract global_route; do \
	     TRACE_STEP=flow TRACE_MODE=$$mode TRACE_DB=$(TRACE_LAYOUT)/finish/pnt.odb TRACE_PARASITICS=$$parasitics \
	     TRACE_OUT=$(TRACE_DIR)/flow_finish_$${parasitics}_$$mode.tsv \
	       timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_trace.tcl > $(TRACE_DIR)/flow_finish_$${parasitics}_$$mode.log 2>&1; \
	     status=$$status$$?; \
	   done; \
	   TRACE_STEP=flow TRACE_MODE=$$mode TRACE_DB=$(TRACE_LAYOUT)/final/pnt.odb TRACE_PARASITICS=extract \
	   TRACE_OUT=$(TRACE_DIR)/flow_final_extract_$$mode.tsv \
	     timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_trace.tcl > $(TRACE_DIR)/flow_final_extract_$$mode.log 2>&1; \
	   status=$$status$$?; \
	 done; \
	 python3 scripts/hold_eco.py --folder $(TRACE_DIR) --buffers $(REPORTS_DIR)/hold_buffers.tsv \
	   --report $(REPORTS_DIR)/hold_eco.txt > $(TRACE_DIR)/eco.log 2>&1; \
	 status=$$status$$?; \
	 scripts/own_result.sh hold_trace "$$status" $(CHECKS_DIR)/hold_trace-eco.result $(TRACE_DIR)/eco.log \
	   $(foreach mode,func shift,$(foreach parasitics,none extract global_route,$(TRACE_DIR)/flow_finish_$(parasitics)_$(mode).log) \
	   $(TRACE_DIR)/flow_final_extract_$(mode).log)

# Hold repaired again on the ECO stage's starting database, in memory: the plain repair, which pads
# every endpoint near its margin, at several margins, and the ECO hook, which pads only endpoints
# under it
TRACE_REPAIRS ?= padded:12 padded:8 padded:4 padded:0 under:12 under:3
hold_trace-repair:
	@mkdir -p $(TRACE_DIR)
	@status=; \
	 for trial in $(TRACE_REPAIRS); do \
	   TRACE_STEP=repair TRACE_DB=$(TRACE_LAYOUT)/finish/pnt.odb TRACE_HOLD_REPAIR=$${trial%%:*} TRACE_HOLD_MARGIN=$${trial#*:} \
	   TRACE_OUT=$(TRACE_DIR)/repair_$${trial%%:*}_$${trial#*:}.tsv \
	     timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/hold_trace.tcl > $(TRACE_DIR)/repair_$${trial%%:*}_$${trial#*:}.log 2>&1; \
	   status=$$status$$?; \
	   grep -h '^hold_trace ' $(TRACE_DIR)/repair_$${trial%%:*}_$${trial#*:}.log || echo "hold_trace FAIL $$trial: no result line"; \
	 done; \
	 case "$$status" in *[!0]*) exit 1;; esac

# The trace once on a sign-off run without SPEF and once on a layout without databases, where it
# must fail
hold_trace-selftest:
	@status=0; \
	 scripts/own_selftest.sh hold_trace 'FAIL .*no file .*parasitics/(SS|FF).spef' $(CHECKS_DIR)/selftest/hold-spef \
	   TRACE_SIGNOFF=$(CHECKS_DIR)/selftest/hold-spef/no-signoff || status=1; \
	 scripts/own_selftest.sh hold_trace 'FAIL .*no database .*/final/pnt.odb' $(CHECKS_DIR)/selftest/hold-layout \
	   TRACE_LAYOUT=$(CHECKS_DIR)/selftest/hold-layout/no-layout || status=1; \
	 exit $$status

# Standard-cell power of a final layout at SS by unit and by class, checked against the sign-off
# run whose SPEF and workload activity it reads, with the register load fractions and SRAM enables
# of the RTL workload run, and held to the grade's limit. POWER_RTL_COMMIT takes the RTL and
# testbench of a commit instead of the checkout's, and must be that of the sign-off run.
POWER_DB ?= $(BUILD_DIR)/final/pnt.odb
POWER_SIGNOFF ?= $(CHECK_SIGNOFF)
POWER_DIR ?= $(BUILD_DIR)/power
POWER_OUT ?= $(POWER_DIR)/$(GRADE)
POWER_RTL_COMMIT ?=
POWER_TOLERANCE ?= 1.0
POWER_SPOIL ?=
POWER_LOADS ?= $(POWER_OUT)/loads
POWER_SOURCE ?= $(if $(POWER_RTL_COMMIT),$(POWER_LOADS)/source,$(CURDIR))
POWER_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique
.PHONY: power_loads power_report power_report_spoiled

# Register loads and SRAM enables, counted by a probe that the netlist's register names give, in
# Verilator as the sign-off's bench runs and again in the four-state simulator
$(POWER_LOADS)/loads.tsv: $(POWER_SIGNOFF)/layout/final.v scripts/power_loads.py scripts/power_units.py \
  tests/unit/power/files.f $(if $(POWER_RTL_COMMIT),,$(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v))
	@rm -rf $(POWER_LOADS) && mkdir -p $(POWER_LOADS)
	@echo $(BENCH_PERIOD_NS) > $(POWER_LOADS)/period
	@if [ -n "$(POWER_RTL_COMMIT)" ]; then \
	   mkdir -p $(POWER_LOADS)/source && git archive $(POWER_RTL_COMMIT) rtl tb tests/cases | tar -x -C $(POWER_LOADS)/source \
	   && git rev-parse --short $(POWER_RTL_COMMIT) > $(POWER_LOADS)/commit || exit 1; \
	 else \
	   echo "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb tests/cases || echo ' with local changes')" \
	     > $(POWER_LOADS)/commit; \
	 fi
	python3 scripts/power_loads.py probe --netlist $(POWER_SIGNOFF)/layout/final.v \
	  --probe $(POWER_LOADS)/pnt_power_probe.sv --banks $(POWER_LOADS)/banks.tsv
	cd $(POWER_SOURCE) && verilator $(POWER_VERILATOR_FLAGS) --top-module pnt_tb -Mdir $(abspath $(POWER_LOADS))/verilator \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v -f $(CURDIR)/tests/unit/power/files.f \
	  $(abspath $(POWER_LOADS))/pnt_power_probe.sv > $(abspath $(POWER_LOADS))/verilator.log 2>&1 \
	  || { tail -20 $(abspath $(POWER_LOADS))/verilator.log; exit 1; }
	cd $(POWER_SOURCE) && $(abspath $(POWER_LOADS))/verilator/Vpnt_tb +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +power_counts=$(abspath $(POWER_LOADS))/counts.txt > $(abspath $(POWER_LOADS))/workload.log 2>&1; \
	  tail -n 5 $(abspath $(POWER_LOADS))/workload.log | grep -q "^BENCH PASS" \
	  || { tail -20 $(abspath $(POWER_LOADS))/workload.log; echo "power_loads: the workload run failed"; exit 1; }
	cd $(POWER_SOURCE) && $(SIM_RUN) -f $(CURDIR)/tests/unit/power/files.f $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(abspath $(POWER_LOADS))/pnt_power_probe.sv --top pnt_tb --seed 1 +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +power_counts=$(abspath $(POWER_LOADS))/counts_simulator.txt > $(abspath $(POWER_LOADS))/simulator.log 2>&1; \
	  tail -n 5 $(abspath $(POWER_LOADS))/simulator.log | grep -q "^BENCH PASS" \
	  || { tail -20 $(abspath $(POWER_LOADS))/simulator.log; echo "power_loads: the four-state run failed"; exit 1; }
	python3 scripts/power_loads.py count --banks $(POWER_LOADS)/banks.tsv --counts $(POWER_LOADS)/counts.txt \
	  --output $@.part --macros $(POWER_LOADS)/macros.tsv --other $(POWER_LOADS)/counts_simulator.txt \
	  --differences $(POWER_LOADS)/differences.tsv
	@mv $@.part $@

power_loads:
	@rm -f $(POWER_LOADS)/loads.tsv
	@$(MAKE) --no-print-directory $(POWER_LOADS)/loads.tsv

# POWER_SPOIL=activity scales every pin rate of the rotators by 1.25 in a copy of the annotation,
# POWER_SPOIL=total raises the combinational figure of a copy of report.json by 3%, POWER_SPOIL=limit
# sets a limit of 1 mW, and POWER_SPOIL=period asks for the other grade's period (the fast grade's
# for the derivative, which has no other). Each must fail.
power_report: $(POWER_LOADS)/loads.tsv
	@mkdir -p $(POWER_OUT)
	@case "$(POWER_SPOIL)" in \
	   ""|limit|period) ;; \
	   activity) awk '/^set "::so::activity\(g_rotator\\\[/ { match($$0, /\{[^ ]+ /); rate = substr($$0, RSTART + 1, RLENGTH - 2); \
	                sub(/\{[^ ]+ /, "{" rate * 1.25 " ") } { print }' $(POWER_SIGNOFF)/activity/activity.tcl \
	                > $(POWER_OUT)/activity.tcl || exit 1 ;; \
	   total) python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	            report["figures"]["combinational_power_mw"] *= 1.03; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	            $(POWER_SIGNOFF)/report.json $(POWER_OUT)/report.json || exit 1 ;; \
	   *) echo "power_report: unknown POWER_SPOIL $(POWER_SPOIL)"; exit 1 ;; \
	 esac
	@POWER_DB=$(POWER_DB) POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_OUT=$(POWER_OUT) SDC_FILE=$(CHECK_SDC) \
	   POWER_ACTIVITY=$(if $(filter activity,$(POWER_SPOIL)),$(POWER_OUT)/activity.tcl) \
	   timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/power_report.tcl > $(POWER_OUT)/power.log 2>&1; \
	 status=$$?; grep "^power_report" $(POWER_OUT)/power.log; \
	 [ $$status = 0 ] || { grep -q "^power_report FAIL" $(POWER_OUT)/power.log || echo "power_report FAIL exit $$status"; exit 1; }
	python3 scripts/power_report.py --instances $(POWER_OUT)/instances.tsv --signoff $(POWER_SIGNOFF) \
	  $(if $(filter total,$(POWER_SPOIL)),--report-json $(POWER_OUT)/report.json) --database $(POWER_DB) \
	  --loads $(POWER_LOADS) --rtl-root $(POWER_SOURCE) --tolerance $(POWER_TOLERANCE) \
	  --output $(POWER_OUT)/power_report.txt --banks $(POWER_OUT)/banks.tsv --config $(GRADE_CONFIG_$(GRADE)) \
	  --period-ns $(if $(filter period,$(POWER_SPOIL)),$(GRADE_PERIOD_NS_$(filter-out $(GRADE),base fast)),$(BENCH_PERIOD_NS)) \
	  --limit-mw $(if $(filter limit,$(POWER_SPOIL)),1,$(POWER_LIMIT_MW))

# each spoiled input once, with the loads of the plain run; each run must fail on its figure
power_report_spoiled: $(POWER_LOADS)/loads.tsv
	@status=0; \
	 for spoil in activity:combinational_power_mw total:combinational_power_mw limit:over.the.limit \
	   period:not.at.the.grade; do \
	   name=$${spoil%%:*}; mkdir -p $(POWER_OUT)/spoiled_$$name; \
	   if $(MAKE_COMMAND) --no-print-directory power_report POWER_SPOIL=$$name POWER_OUT=$(POWER_OUT)/spoiled_$$name \
	        POWER_LOADS=$(POWER_LOADS) > $(POWER_OUT)/spoiled_$$name/make.log 2>&1; then \
	     echo "power_report_spoiled FAIL the report passed with the $$name spoiled"; status=1; \
	   elif grep "^power_report FAIL .*$${spoil#*:}" $(POWER_OUT)/spoiled_$$name/make.log; then :; \
	   else echo "power_report_spoiled FAIL the $$name run failed without its figure"; tail -5 $(POWER_OUT)/spoiled_$$name/make.log; status=1; fi; \
	 done; \
	 [ $$status = 0 ] && echo "power_report_spoiled PASS every spoiled run failed on its figure"; exit $$status
