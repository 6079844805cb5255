# Outline and pins of the released layout, held for every later layout

PIN_TABLE ?= floorplan/pins_release.txt
PIN_TABLE_DEF ?= $(BUILD_DIR)/final/pnt.def
PIN_CHECK_DEF ?= $(BUILD_DIR)/final/pnt.def
PIN_DIR = $(CHECKS_DIR)/pins
.PHONY: pin_table pin_check pin_check_spoiled

pin_table:
	python3 scripts/pin_table.py write --def $(PIN_TABLE_DEF) --out $(PIN_TABLE)

pin_check:
	@mkdir -p $(PIN_DIR)
	@python3 scripts/pin_table.py check --def $(PIN_CHECK_DEF) --table $(PIN_TABLE) > $(PIN_DIR)/check.log 2>&1; \
	 scripts/own_result.sh pin_check $$? $(CHECKS_DIR)/pin_check.result $(PIN_DIR)/check.log

# The spoiled copy moves one pin by one pin pitch (384 DEF units, which is 0.384 um or eight M4
# or M5 tracks) along its edge. That is y for a stub wider than high (west and east) and x
# otherwise. The check must fail on that pin alone, with a moved line.
PIN_SPOIL_NAME ?= fwd_clk1
PIN_SPOIL_SHIFT ?= 384
PIN_SPOIL_DIR = $(PIN_DIR)/spoiled

pin_check_spoiled:
	@mkdir -p $(PIN_SPOIL_DIR)
	@awk -v pin='$(PIN_SPOIL_NAME)' -v shift=$(PIN_SPOIL_SHIFT) ' \
	   /^PINS / { section = 1 } /^END PINS/ { section = 0 } \
	   section && $$1 == "-" { inside = ($$2 == pin) } \
	   inside && $$2 == "LAYER" { along_y = ($$9 - $$5 > $$10 - $$6) } \
	   inside && ($$2 == "PLACED" || $$2 == "FIXED") { if (along_y) $$5 += shift; else $$4 += shift; moved = 1 } \
	   { print } \
	   END { if (!moved) { print "pin_check_spoiled: no pin " pin > "/dev/stderr"; exit 1 } }' \
	   $(PIN_CHECK_DEF) > $(PIN_SPOIL_DIR)/pnt.def || { echo "pin_check_spoiled FAIL no spoiled copy"; exit 1; }
	@if python3 scripts/pin_table.py check --def $(PIN_SPOIL_DIR)/pnt.def --table $(PIN_TABLE) > $(PIN_SPOIL_DIR)/check.log 2>&1; then \
	   echo "pin_check_spoiled FAIL the check passed with $(PIN_SPOIL_NAME) moved"; exit 1; \
	 fi; \
	 grep -F 'moved $(PIN_SPOIL_NAME):' $(PIN_SPOIL_DIR)/check.log && grep '^pin_check FAIL 1 of ' $(PIN_SPOIL_DIR)/check.log \
	   || { echo "pin_check_spoiled FAIL the check failed without a moved line for $(PIN_SPOIL_NAME) alone"; \
	        tail -5 $(PIN_SPOIL_DIR)/check.log; exit 1; }; \
	 echo "pin_check_spoiled PASS the check failed on $(PIN_SPOIL_NAME) moved by $(PIN_SPOIL_SHIFT) DEF units"
