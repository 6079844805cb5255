# Equivalence of the placed, scan-stitched netlist and the RTL; the Makefile includes this file
# and its equiv target runs EQUIV_RUN. With EQUIV_SPOIL set the netlist is spoiled, and the run
# passes only when eqcheck finds the difference (exit 1).

EQCHECK ?= eqcheck
EQUIV_DIR ?= $(BUILD_DIR)/equiv
EQUIV_THREADS ?= $(NUM_THREADS)
EQUIV_BUDGET_S ?= 900
quoted_libs = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))
comma := ,

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with everything it reads one folder below.
define EQUIV_RUN
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/input
	EQUIV_DB=$(BUILD_DIR)/place/pnt.odb EQUIV_NETLIST=$(EQUIV_DIR)/input/netlist.v EQUIV_SPOIL=$(EQUIV_SPOIL) \
	  $(PNR_RUN) $(PNR_LOG) $(EQUIV_DIR)/netlist.log tools/equiv.tcl > /dev/null \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/input/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	cp -r $(BUILD_DIR)/synth/stages $(EQUIV_DIR)/input/stages
	sed -e "s|@LIBS@|$(quoted_libs)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; \
	  if [ -n "$(EQUIV_SPOIL)" ]; then test $$status -eq 1; else test $$status -eq 0; fi
endef
