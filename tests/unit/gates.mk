# Runs of a unit testbench with clock gates held on purpose, included by the unit Makefiles
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SWEEP_JOBS ?= 4

# stuck_runs NAME, COMMAND, FAULTS, LOG_DIR
# Each run holds the gates that +stuck names (SUFFIX:0, SUFFIX:1 or SUFFIX:scan) and must fail,
# with the bench's own first complaint printed. A name that matches no gate is an error, so that a
# renamed instance cannot pass for a caught fault.
define stuck_runs
	@mkdir -p $(4)
	@cd $(ROOT) && status=0; for fault in $(3); do \
	  log=$(4)/$(1)_$$(echo $$fault | tr -c 'a-zA-Z0-9\n' '_').log; \
	  $(2) +stuck=$$fault > $$log 2>&1; code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^ *$$' $$log | tail -n 1); \
	  complaint=$$(grep -v -e '^gate probe: .* held, ' -e '^- ' $$log | grep -m 1 -i -e fail -e error -e expected -e held -e moved); \
	  if ! grep -q '^gate probe: .* held, ' $$log; then echo "WRONG $(1) +stuck=$$fault matches no gate"; status=1; \
	  elif [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "WRONG $(1) +stuck=$$fault passed, see $$log"; status=1; \
	  else echo "ok    $(1) +stuck=$$fault fails: $$complaint"; fi; \
	done; exit $$status
endef

# stuck_sweep NAME, COMMAND, LOG_DIR, JOBS
# Every gate that the bench binds, held at 0 and at 1 in turn. Each run that passes is listed, so
# that a gate whose fault no check sees is known.
define stuck_sweep
	@mkdir -p $(3)
	@cd $(ROOT) && $(2) +list_gates 2>&1 | sed -n 's/^gate [^.]*\.//p' > $(3)/gates.txt
	@cd $(ROOT) && for gate in $$(cat $(3)/gates.txt); do echo "$$gate:0"; echo "$$gate:1"; done \
	  | xargs -P $(4) -I FAULT sh -c '$(2) +stuck=FAULT > $(3)/$$(echo FAULT | tr -c "a-zA-Z0-9\n" "_").log 2>&1; \
	    if grep -q "^BENCH PASS" $(3)/$$(echo FAULT | tr -c "a-zA-Z0-9\n" "_").log; then echo "passed FAULT"; \
	    else echo "caught FAULT"; fi' | sort > $(3)/sweep.txt
	@echo "$(1): $$(grep -c '^caught' $(3)/sweep.txt) of $$(grep -c '' $(3)/sweep.txt) stuck enables caught"
	@grep '^passed' $(3)/sweep.txt || true
endef
