# Continuous integration, included by the Makefile

# Steps that need nothing from each other run side by side, each with its log in CI_DIR/STEP.log. The
# thread counts below share out 15 cores while function, unit and the layout chains of both products
# overlap: 6, 2, 3 and 2 + 2 during placement, then 6, 3, 2, three early runs of 1 and the checks.
CI_DIR ?= build/ci
CI_STEPS := grades function design_fast model unit eco place place_compact equiv early early_compact check check_compact
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
# The faster grade shares the RTL and bench, so it runs its lock and design checks only. Where no
# lock is beside the checkout, the lock check has nothing to judge and a run of it alone fails.
CI_FAST_CHECKS := lock,design
CI_FUNCTION_JOBS ?= 6
CI_FAST_JOBS ?= 2
CI_UNIT_JOBS ?= 3
CI_PLACE_THREADS ?= 2
CI_EARLY_JOBS ?= 1
CI_EQUIV_THREADS ?= 1
CI_CHECK_THREADS ?= 1
UNIT_DIRS = $(patsubst %/,%,$(sort $(dir $(wildcard tests/unit/*/Makefile tests/unit/*/run.sh))))

# Each step takes the scheduler's job server out of MAKEFLAGS, so that the makes inside it run
# serially. Any make that finds the job server joins it and runs its own targets side by side.
CI_SERIAL = export MAKEFLAGS="$$(echo "$$MAKEFLAGS" | sed -e 's/-j[0-9]* *//' -e 's/--jobserver-[a-z]*=[^ ]* *//')"
CI_MAKE = $(MAKE) --no-print-directory NUM_THREADS=$(NUM_THREADS)

# The steps after placement take the placed database as it is, because a second make that checks
# the stage stamps at the same time as another could rewrite them and start the flow again.
CI_PLACED = -o $(BUILD_DIR)/place/pnt.odb

# The derivative's steps run a make of their own, which would take this make's BUILD_DIR and SDC_FILE
# from the environment.
CI_COMPACT_DIR := build/pnt_compact
CI_COMPACT_MAKE = env -u BUILD_DIR -u SDC_FILE $(CI_MAKE) PRODUCT=pnt_compact

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

# ci_step NAME, COMMAND[, NEEDS]
# A step whose prerequisite step did not pass is skipped and is not counted as failed.
define ci_step
	@start=$$(date +%s); \
	if [ -n "$(3)" ] && ! grep -q '^passed' $(CI_DIR)/steps/$(3); then \
	  echo "skipped $$(( start - $$(cat $(CI_DIR)/start) )) 0" > $(CI_DIR)/steps/$(1); \
	  echo "ci: skipped: $(1), since $(3) did not pass"; exit 0; fi; \
	echo "ci: started: $(1)"; \
	if ( $(CI_SERIAL); set -x; $(2) ) > $(CI_DIR)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
	end=$$(date +%s); \
	echo "$$result $$(( start - $$(cat $(CI_DIR)/start) )) $$(( end - start ))" > $(CI_DIR)/steps/$(1); \
	if [ $$result = passed ]; then echo "ci: passed: $(1) in $$(( end - start )) s"; \
	else tail -n 25 $(CI_DIR)/$(1).log | sed 's/^/$(1)| /'; echo "ci: FAILED: $(1) after $$(( end - start )) s"; fi
endef

# Each placement check must fail on a spoiled input (a name that matches nothing, the east output
# delays removed, a macro moved off its grid, a supply pin disconnected).
define ci_spoiled_checks
	rm -rf $(CI_DIR)/checks && mkdir -p $(CI_DIR)/checks \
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

# Unit testbenches, a folder per job, each with its own log and result line. Most of their time is
# the Verilator build of the benches, so the folders that build the whole testbench start first.
CI_UNIT_FIRST := tests/unit/latency tests/unit/smoother tests/unit/lanes tests/unit/gating

define ci_unit
	for dir in $(filter-out $(UNIT_DIRS),$(patsubst %/,%,$(wildcard tests/unit/*/))); do \
	  echo "$$dir has no Makefile or run.sh and is not run"; done; \
	mkdir -p $(CI_DIR)/unit && rm -f $(CI_DIR)/unit/results; \
	printf '%s\n' $(filter $(UNIT_DIRS),$(CI_UNIT_FIRST)) $(filter-out $(CI_UNIT_FIRST),$(UNIT_DIRS)) | xargs -P $(CI_UNIT_JOBS) -I DIR sh -c ' \
	  name=$$(basename DIR); start=$$(date +%s); \
	  if [ -f DIR/Makefile ]; then $(MAKE) --no-print-directory -C DIR > $(CI_DIR)/unit/$$name.log 2>&1; \
	  else sh DIR/run.sh $(CI_DIR)/unit/$$name > $(CI_DIR)/unit/$$name.log 2>&1; fi; \
	  if [ $$? -eq 0 ]; then result=passed; else result=FAILED; fi; \
	  echo "unit: $$result: $$name in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/unit/results; \
	  [ $$result = passed ] || tail -n 20 $(CI_DIR)/unit/$$name.log'; \
	! grep -q FAILED $(CI_DIR)/unit/results
endef

# early checks of the configurations of one placed layout: configurations, then the layout folder
define ci_early
	pids=""; for config in $(1); do \
	  signoff run signoff/$$config.toml --early $(2)/place/pnt.def -j $(CI_EARLY_JOBS) \
	    --out $(CI_DIR)/early_$$config > $(CI_DIR)/early_$$config.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(1); do tail -n 3 $(CI_DIR)/early_$$config.log; done; exit $$status
endef

# equivalence of the placed netlist, and of a spoiled copy that must fail, side by side
define ci_equiv
	$(CI_MAKE) $(CI_PLACED) equiv > $(CI_DIR)/equiv_placed.log 2>&1 & placed=$$!; \
	$(CI_MAKE) $(CI_PLACED) equiv EQUIV_SPOIL=1 EQUIV_DIR=$(CI_DIR)/equiv_spoiled \
	  > $(CI_DIR)/equiv_spoiled.log 2>&1 & spoiled=$$!; \
	status=0; wait $$placed || status=1; wait $$spoiled || status=1; \
	cat $(CI_DIR)/equiv_placed.log $(CI_DIR)/equiv_spoiled.log; exit $$status
endef

ci:
	@test "$(PRODUCT)" = pnt || { echo "ci: runs the steps of both products, so PRODUCT stays at pnt"; exit 1; }
	@rm -rf $(CI_DIR)/steps $(CI_DIR)/unit/results && mkdir -p $(CI_DIR)/steps && date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory -j $(words $(CI_STEPS)) $(addprefix ci-,$(CI_STEPS))
	@echo "ci: summary"; \
	printf '%-14s %-8s %8s %8s\n' step result start seconds; \
	for step in $(CI_STEPS); do result=missing; start=-; seconds=-; \
	  [ -f $(CI_DIR)/steps/$$step ] && read result start seconds < $(CI_DIR)/steps/$$step; \
	  printf '%-14s %-8s %6s s %6s s\n' $$step $$result $$start $$seconds; done; \
	printf '%-14s %-8s %8s %6s s\n' total "" "" $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )); \
	if [ -s $(CI_DIR)/unit/results ]; then sort -k3 $(CI_DIR)/unit/results; fi
	@failed=; for step in $(CI_STEPS); do grep -q '^passed' $(CI_DIR)/steps/$$step 2> /dev/null || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "ci: failed or skipped steps: $$failed"; exit 1; fi
	@echo "ci: every step passed"

ci-grades:
	$(call ci_step,grades,python3 scripts/fast_grade.py --check)

ci-function:
	$(call ci_step,function,signoff run signoff/pnt.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_JOBS) \
	  --out $(CI_DIR)/function)

ci-design_fast:
	$(call ci_step,design_fast,signoff run signoff/pnt_fast.toml --only $(CI_FAST_CHECKS) -j $(CI_FAST_JOBS) \
	  --out $(CI_DIR)/design_fast)

ci-model:
	$(call ci_step,model,python3 model/pnt_model.py --selftest && rm -rf $(CI_DIR)/cases \
	  && python3 model/gen_cases.py --directory $(CI_DIR)/cases > /dev/null && diff -r -q -x README.rst tests/cases $(CI_DIR)/cases)

ci-unit:
	$(call ci_step,unit,$(ci_unit))

# The lane start fix of releases 2.3 and 3.1: the ECO patches apply to a copy, the lane testbench's
# runs and its late_clock run pass on the patched RTL, and late_clock reports the fault on rtl/ as
# it stands.
CI_ECO_JOBS ?= 1
ci-eco:
	$(call ci_step,eco,$(CI_MAKE) eco_sources \
	  && $(MAKE) --no-print-directory -C tests/unit/lanes all RTL_DIR=$(abspath $(ECO_SRC))/rtl \
	    BUILD=$(abspath $(CI_DIR))/lanes_eco \
	  && $(MAKE) --no-print-directory -C tests/unit/lanes late_clock RTL_DIR=$(abspath $(ECO_SRC))/rtl \
	    BUILD=$(abspath $(CI_DIR))/late_clock SWEEP_JOBS=$(CI_ECO_JOBS) \
	  && $(MAKE) --no-print-directory -C tests/unit/lanes late_clock_unfixed \
	    BUILD=$(abspath $(CI_DIR))/late_clock_unfixed SWEEP_JOBS=$(CI_ECO_JOBS))

ci-place ci-place_compact: NUM_THREADS = $(CI_PLACE_THREADS)
ci-equiv: NUM_THREADS = $(CI_EQUIV_THREADS)
ci-check ci-check_compact: NUM_THREADS = $(CI_CHECK_THREADS)
ci-place:
	$(call ci_step,place,$(CI_MAKE) place && $(ci_spoiled_checks))

ci-equiv ci-early ci-check: ci-place

ci-equiv:
	$(call ci_step,equiv,$(ci_equiv),place)

ci-early:
	$(call ci_step,early,$(call ci_early,pnt pnt_fast,$(BUILD_DIR)),place)

ci-check:
	$(call ci_step,check,$(CI_MAKE) $(CI_PLACED) check,place)

# the compact derivative through placement, its early check and its floorplan check
ci-place_compact:
	$(call ci_step,place_compact,$(CI_COMPACT_MAKE) place)

ci-early_compact ci-check_compact: ci-place_compact

ci-early_compact:
	$(call ci_step,early_compact,$(call ci_early,pnt_compact,$(CI_COMPACT_DIR)),place_compact)

ci-check_compact:
	$(call ci_step,check_compact,$(CI_COMPACT_MAKE) -o $(CI_COMPACT_DIR)/place/pnt.odb check,place_compact)
