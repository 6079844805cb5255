# Outline and pins of each product's layout, held for every later layout of it

# The derivative's table is written from its own layout and holds the released table's pins on the
# same edges in the same order, which pin_check also checks.
PIN_TABLE_pnt := floorplan/pins_release.txt
PIN_TABLE_pnt_compact := floorplan/pins_compact.txt
PIN_TABLE ?= $(PIN_TABLE_$(PRODUCT))
PIN_TABLE_LABEL_pnt := released layout
PIN_TABLE_LABEL_pnt_compact := compact derivative's layout
PIN_REFERENCE_pnt :=
PIN_REFERENCE_pnt_compact := floorplan/pins_release.txt
PIN_REFERENCE ?= $(PIN_REFERENCE_$(PRODUCT))
PIN_TABLE_DEF ?= $(BUILD_DIR)/final/pnt.def
PIN_CHECK_DEF ?= $(BUILD_DIR)/final/pnt.def
PIN_DIR = $(CHECKS_DIR)/pins
.PHONY: pin_table pin_check pin_check_spoiled pin_order_spoiled

pin_table:
	python3 scripts/pin_table.py write --def $(PIN_TABLE_DEF) --out $(PIN_TABLE) --label "$(PIN_TABLE_LABEL_$(PRODUCT))"

pin_check:
	@mkdir -p $(PIN_DIR)
	@python3 scripts/pin_table.py check --def $(PIN_CHECK_DEF) --table $(PIN_TABLE) > $(PIN_DIR)/check.log 2>&1; \
	 status=$$?; \
	 $(if $(PIN_REFERENCE),python3 scripts/pin_table.py order --table $(PIN_TABLE) --reference $(PIN_REFERENCE) \
	   > $(PIN_DIR)/order.log 2>&1; status=$$status$$?;) \
	 scripts/own_result.sh pin_check $$status $(CHECKS_DIR)/pin_check.result $(PIN_DIR)/check.log \
	   $(if $(PIN_REFERENCE),$(PIN_DIR)/order.log)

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

# The order check once on each of two spoiled copies of the table, where it must fail on its line:
# two data pins of lane 1 swapped (order), and fwd_clk2 swapped with the pin north of it (order and
# centre).
PIN_ORDER_SPOILS := order:rx1_data[3]:rx1_data[4] centre:fwd_clk2:rx2_valid
PIN_ORDER_DIR = $(PIN_DIR)/order_spoiled

pin_order_spoiled:
	@test -n "$(PIN_REFERENCE)" || { echo "pin_order_spoiled FAIL $(PRODUCT) has no reference table"; exit 1; }
	@mkdir -p $(PIN_ORDER_DIR)
	@status=0; \
	 for spoil in $(PIN_ORDER_SPOILS); do \
	   kind=$${spoil%%:*}; pair=$${spoil#*:}; first=$${pair%%:*}; second=$${pair#*:}; \
	   awk -v first="$$first" -v second="$$second" ' \
	     NR == FNR { if ($$1 == first) place[second] = $$9 " " $$10; if ($$1 == second) place[first] = $$9 " " $$10; next } \
	     ($$1 in place) && NF == 11 { split(place[$$1], xy, " "); $$9 = xy[1]; $$10 = xy[2]; swapped++ } \
	     { print } \
	     END { if (swapped != 2) { print "pin_order_spoiled: " first " and " second " not both found" > "/dev/stderr"; exit 1 } }' \
	     $(PIN_TABLE) $(PIN_TABLE) > $(PIN_ORDER_DIR)/$$kind.txt || { status=1; continue; }; \
	   if python3 scripts/pin_table.py order --table $(PIN_ORDER_DIR)/$$kind.txt --reference $(PIN_REFERENCE) \
	        > $(PIN_ORDER_DIR)/$$kind.log 2>&1; then \
	     echo "pin_order_spoiled FAIL the order check passed with $$first and $$second swapped"; status=1; \
	   elif grep "^$$kind " $(PIN_ORDER_DIR)/$$kind.log && grep '^pin_check FAIL ' $(PIN_ORDER_DIR)/$$kind.log; then :; \
	   else echo "pin_order_spoiled FAIL no $$kind line with $$first and $$second swapped"; tail -3 $(PIN_ORDER_DIR)/$$kind.log; status=1; fi; \
	 done; \
	 [ $$status = 0 ] && echo "pin_order_spoiled PASS the order check failed on each spoiled table"; exit $$status
