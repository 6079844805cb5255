# DRC coverage of the die over several draws of the sign-off deck, outside CI
#
# A draw checks a sample of the die's 10 um windows (75 of 374 on the released layout), picked by
# its seed, and we need 80% of them checked at least once. A seed list in signoff/ names the draws
# of a layout, one a line, in the order drawn. Its entry "default" is the draw without --seed,
# which is drawn with --only drc like the others.
#
# make drc-windows draws each listed seed into a folder of its own, DRC_PARALLEL draws side by side
# on DRC_THREADS threads each (about half an hour a draw), and writes the window map and its
# verdict to DRC_MAP. It fails on a failed or missing draw and below DRC_NEED.
#
# make drc-seeds-choose screens the seeds DRC_SCREEN_SEEDS. Each is started on one thread and
# stopped when the deck starts (three to four minutes), since its window files are written by
# then and do not depend on the thread count. Seeds are then taken one at a time for the most
# windows not yet covered, after the draws already listed, until DRC_NEED is expected. The list
# goes to DRC_CHOSEN for review before it is copied to signoff/.
#
# PRODUCT picks the list, configuration and GDS, and DRC_SEEDS, DRC_CONFIG and DRC_GDS override
# them. The released layout is drawn with the faster grade's configuration.
#
# DRC_ECO=yes takes the product's ECO layout instead. Its windows are compared with the start
# layout's GDS (make drc-changed-windows), seeds are chosen for the changed windows first, and the
# map credits the start layout's committed draws wherever window and halo are unchanged.

ifeq ($(DRC_ECO),yes)
DRC_SEEDS ?= signoff/drc_seeds_$(PRODUCT)_eco.txt
DRC_CONFIG_pnt := signoff/pnt_fast_eco.toml
DRC_CONFIG_pnt_compact := signoff/pnt_compact_eco.toml
DRC_GDS ?= build/$(PRODUCT)_eco/final/pnt.gds
DRC_START_GDS ?= $(BUILD_DIR)/final/pnt.gds
DRC_CREDIT_MAP_pnt := runs/drc-windows-2.2-run20.txt
DRC_CREDIT_MAP_pnt_compact := runs/drc-windows-3.0-run23.txt
DRC_CREDIT_MAP ?= $(DRC_CREDIT_MAP_$(PRODUCT))
DRC_PREFIX ?= build/signoff/drc-eco-$(PRODUCT)
endif

DRC_SEEDS ?= signoff/drc_seeds_$(PRODUCT).txt
DRC_CONFIG_pnt ?= signoff/pnt_fast.toml
DRC_CONFIG_pnt_compact ?= signoff/pnt_compact.toml
DRC_CONFIG ?= $(DRC_CONFIG_$(PRODUCT))
DRC_GDS ?= $(BUILD_DIR)/final/pnt.gds
DRC_DEF ?= $(basename $(DRC_GDS)).def
DRC_NEED ?= 0.8
DRC_PARALLEL ?= 4
DRC_THREADS ?= 3
DRC_DRAW ?= yes

# Each list draws into folders of its own, so that a draw of one layout never empties another's.
# Run 20 drew the released layout's seeds into drc23-seedN, which the list keeps.
DRC_LIST_NAME = $(patsubst drc_seeds_%,%,$(basename $(notdir $(DRC_SEEDS))))
DRC_PREFIX ?= build/signoff/$(if $(filter pnt,$(DRC_LIST_NAME)),drc23,drc-$(DRC_LIST_NAME))
DRC_MAP ?= $(DRC_PREFIX)-windows.txt

.PHONY: drc-windows drc-seeds-choose drc-changed-windows

# Windows whose area plus the deck's halo differs between the start and the ECO GDS. The list
# keeps the two files' hashes in its first line and is computed again when either GDS changes.
# It does not depend on the GDS files as make targets, so that it never starts a layout build.
DRC_CHANGED ?= $(DRC_PREFIX)-changed.txt

drc-changed-windows:
	@test -n "$(DRC_START_GDS)" || { echo "drc-changed-windows: set DRC_ECO=yes or DRC_START_GDS"; exit 1; }
	@mkdir -p $(dir $(DRC_CHANGED))
	@hashes="# $$(sha256sum $(DRC_START_GDS) $(DRC_GDS) | tr '\n' ' ')"; \
	 if [ -f $(DRC_CHANGED) ] && [ "$$(head -1 $(DRC_CHANGED))" = "$$hashes" ]; then \
	   echo "drc-changed-windows: $(DRC_CHANGED) is of these GDS files"; \
	 else \
	   echo "python3 scripts/gds_changed_windows.py $(DRC_START_GDS) $(DRC_GDS) --def $(DRC_DEF) --out $(DRC_CHANGED)"; \
	   python3 scripts/gds_changed_windows.py $(DRC_START_GDS) $(DRC_GDS) --def $(DRC_DEF) \
	     --threads $(DRC_THREADS) --out $(DRC_CHANGED).new > $(basename $(DRC_CHANGED)).log 2>&1 \
	     || { cat $(basename $(DRC_CHANGED)).log; exit 1; }; \
	   { echo "$$hashes"; cat $(DRC_CHANGED).new; } > $(DRC_CHANGED); rm $(DRC_CHANGED).new; \
	 fi; \
	 grep '^gds_changed_windows: .* windows changed' $(basename $(DRC_CHANGED)).log

# A folder is reused only when its draw.record gives this GDS, configuration (includes merged),
# sign-off version and seed, and its report passed with every window written. Folders drawn
# before the record was kept are taken when their report gives this GDS and the configuration
# committed at the report's time matches. DRC_DRAW=no fails on any other instead of drawing it.
drc-windows: $(if $(DRC_CREDIT_MAP),drc-changed-windows)
	@mkdir -p $(dir $(DRC_PREFIX))
	python3 scripts/drc_draw.py --seeds $(DRC_SEEDS) --config $(DRC_CONFIG) --gds $(DRC_GDS) \
	  --prefix $(DRC_PREFIX) --parallel $(DRC_PARALLEL) --threads $(DRC_THREADS) \
	  $(if $(filter no,$(DRC_DRAW)),--no-draw) --folders $(DRC_PREFIX)-folders.txt
	@{ echo "DRC windows of $(DRC_GDS) (sha256 $$(sha256sum $(DRC_GDS) | cut -c1-16)) with $(DRC_CONFIG)," \
	    "over the draws of $(DRC_SEEDS) in $(DRC_PREFIX)-*"; \
	   python3 scripts/drc_windows.py --def $(DRC_DEF) --need $(DRC_NEED) $$(cat $(DRC_PREFIX)-folders.txt) \
	     $(if $(DRC_CREDIT_MAP),--credit-map $(DRC_CREDIT_MAP) --changed-windows $(DRC_CHANGED)); \
	 } > $(DRC_MAP).new 2>&1; \
	 status=$$?; mv $(DRC_MAP).new $(DRC_MAP); cat $(DRC_MAP); \
	 summary=$$(grep '^drc_windows: .* checked at least once' $(DRC_MAP) | sed 's/^drc_windows: //'); \
	 if [ $$status -eq 0 ] && [ -n "$$summary" ]; then echo "drc-windows PASS $$summary"; \
	 else echo "drc-windows FAIL $${summary:-no window count} ($(DRC_MAP))"; exit 1; fi

# Screened windows are kept in DRC_SCREEN_DIR, so a seed is screened once per GDS.
DRC_SCREEN_SEEDS ?= 1-20
DRC_SCREEN_PARALLEL ?= 3
DRC_SCREEN_DIR ?= $(DRC_PREFIX)-screen
DRC_CHOSEN ?= $(DRC_PREFIX)-seeds.txt

drc-seeds-choose: $(if $(DRC_START_GDS),drc-changed-windows)
	python3 scripts/drc_seed_choose.py --config $(DRC_CONFIG) --gds $(DRC_GDS) --def $(DRC_DEF) \
	  $(if $(wildcard $(DRC_SEEDS)),--seeds $(DRC_SEEDS)) --prefix $(DRC_PREFIX) \
	  $(if $(DRC_START_GDS),--must $(DRC_CHANGED)) \
	  --screen $(DRC_SCREEN_SEEDS) --screen-dir $(DRC_SCREEN_DIR) --parallel $(DRC_SCREEN_PARALLEL) \
	  --need $(DRC_NEED) --out $(DRC_CHOSEN)
