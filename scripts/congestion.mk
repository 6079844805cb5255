# Congestion map of global routing on the clock-tree database: make congestion_map, outside CI

CONGESTION_DB := $(BUILD_DIR)/cts/pnt.odb
CONGESTION_DIR := $(BUILD_DIR)/route
CONGESTION_GCELLS := $(CONGESTION_DIR)/congestion_gcells.txt
CONGESTION_THREADS := 2
CONGESTION_TILE ?= 4

.PHONY: congestion_map

# The database is checked, never a prerequisite, so that make cannot start the layout stages. The
# global route is run again on it, which takes under a minute.
congestion_map: NUM_THREADS = $(CONGESTION_THREADS)
congestion_map:
	@test -f $(CONGESTION_DB) || { echo "congestion FAIL clock-tree database $(CONGESTION_DB) missing"; exit 1; }
	@mkdir -p $(CONGESTION_DIR)
	@rm -f $(CONGESTION_GCELLS) $(CONGESTION_DIR)/congestion.png $(CONGESTION_DIR)/congestion.txt
	@CONGESTION_GCELLS=$(CONGESTION_GCELLS) $(PNR_RUN) $(PNR_LOG) $(CONGESTION_DIR)/congestion.log flow/congestion.tcl \
	  > /dev/null || { grep '^congestion' $(CONGESTION_DIR)/congestion.log || tail -5 $(CONGESTION_DIR)/congestion.log; \
	  echo "congestion FAIL global route of $(CONGESTION_DB)"; exit 1; }
	@grep '^congestion:' $(CONGESTION_DIR)/congestion.log
	python3 flow/congestion_map.py --gcells $(CONGESTION_GCELLS) --tile $(CONGESTION_TILE) --product $(PRODUCT) \
	  --database $(CONGESTION_DB) --run "make congestion_map at commit $$(git rev-parse --short HEAD)" \
	  --out $(CONGESTION_DIR)/congestion.png --summary $(CONGESTION_DIR)/congestion.txt
