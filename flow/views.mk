# Hand-off views for chip integration, from the finished layout

VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS ?= SS TT FF
VIEW_TIMEOUT ?= 1800
VIEW_LOG_LINES ?= 20

# The finished layout is named by its absolute path, which has no rule, so
# make takes it as it stands and never reruns the layout stages for the views.
FINISHED_DB := $(abspath $(BUILD_DIR)/finish/$(DESIGN).odb)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .lef .sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)

.PHONY: views
views: $(VIEW_FILES) scripts/check_views.py
	$(PYTHON_EXE) scripts/check_views.py --design $(DESIGN) --netlist $(VIEWS_DIR)/$(DESIGN).v \
	  --def $(BUILD_DIR)/finish/$(DESIGN).def --lef $(VIEWS_DIR)/$(DESIGN).lef --clocks core_clk axil_clk \
	  --libs $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	  --spefs $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	  > $(VIEWS_DIR)/summary.txt; status=$$?; cat $(VIEWS_DIR)/summary.txt; exit $$status

# GDS and netlist as handed off by make final
$(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v): $(VIEWS_DIR)/$(DESIGN)%: $(abspath $(BUILD_DIR))/final/$(DESIGN)% $(FINISHED_DB)
	@mkdir -p $(VIEWS_DIR)
	@if [ $< -ot $(FINISHED_DB) ]; then echo "$< is older than the finished layout: run make final"; exit 1; fi
	cp $< $@

# The copy of the func constraints that the timing views are written from
# leaves out the input driver, because the model would count the driver of
# the clock ports into every arc and the top would see it twice.
VIEW_SDC := $(VIEWS_DIR)/logs/model.sdc
$(VIEW_SDC): $(SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

ABSTRACT_INPUTS := $(FINISHED_DB) flow/views.tcl flow/config.tcl flow/load.tcl
VIEW_INPUTS := $(ABSTRACT_INPUTS) $(VIEW_SDC)

# $(call view_session,LOG,SETTINGS): one session, with SETTINGS in its environment
define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	@$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) \
	  timeout $(VIEW_TIMEOUT) $(PNR) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(VIEWS_DIR)/logs/$(1).log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -n $(VIEW_LOG_LINES) $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@sed -n 's/^worst slack/$(1) worst slack/p' $(VIEWS_DIR)/logs/$(1).log
endef

# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow corner's clock-to-output.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEW_INPUTS)
	$(call view_session,$*,VIEW_CORNER=$*)

# func constraints with every port budget's reference pin written out,
# chosen with all the view corners loaded
$(VIEWS_DIR)/$(DESIGN).sdc: $(ABSTRACT_INPUTS) $(SDC)
	$(call view_session,constraints,VIEW_CORNER="$(VIEW_CORNERS)" VIEW_CONSTRAINTS=1)
	@if grep -q '^ *source' $@; then echo "$@ still sources a file"; exit 1; fi

$(VIEWS_DIR)/$(DESIGN).lef: $(ABSTRACT_INPUTS)
	$(call view_session,abstract,VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_ABSTRACT=1)
