# Congestion of the rule vectors: the global route of the placed design by
# region, and the routed wires of the pair vectors

CONGESTION_DIR := $(BUILD_DIR)/congestion
ROUTED_DB := $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).odb

.PHONY: congestion-report

$(CONGESTION_DIR)/global_route.txt: $(BUILD_DIR)/place/$(DESIGN).odb flow/congestion.tcl flow/congestion_regions.tcl \
  $(FLOW_COMMON)
	@mkdir -p $(@D)
	$(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(@D)/global_route.log flow/congestion_regions.tcl \
	  > /dev/null 2>&1 || { tail -5 $(@D)/global_route.log; exit 1; }

# The DEF beside the routed database holds the same layout.
$(CONGESTION_DIR)/report.txt: $(CONGESTION_DIR)/global_route.txt $(ROUTED_DB) scripts/congestion.py scripts/grid_tracks.py
	python3 scripts/congestion.py $(LEVEL) $(ROUTED_DB:.odb=.def) $< $(LAYOUT_LEFS) > $@

congestion-report: $(CONGESTION_DIR)/report.txt
	@cat $<
