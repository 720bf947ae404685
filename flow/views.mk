# Hand-off views for chip integration, from one layout

# the level's last layout stage
VIEW_DATABASE ?= $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).odb
VIEW_DEF ?= $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).def
VIEW_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
VIEW_GDS ?= $(BUILD_DIR)/final/$(DESIGN).gds
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS ?= SS TT FF
VIEW_TIMEOUT ?= 1800
VIEW_LOG_LINES ?= 20
PYTHON_EXE ?= python3

# NAME=VALUE words for the environment of every view session, such as
# PIN_RESET_GATES=1 for a level with port gates on the reset pin
VIEW_ENV ?=

# The model's tables are read at their index points, except the output load,
# which falls between two of them, so model and layout agree to a few tenths
# of a ps, and 2 ps, a tenth of the clock-port skew budget, is still far below
# a miss that would matter at the top.
VIEW_TOLERANCE ?= 2

# The views never remake the layout. They hang on a list of the layout files
# with their sizes and times, which is rewritten only when one of them
# changes. Naming the layout files as prerequisites would not do, because
# with an absolute BUILD_DIR they are the targets of the layout rules.
HANDOFF_FILES := $(VIEW_DATABASE) $(VIEW_DEF) $(VIEW_NETLIST) $(VIEW_GDS)
LAYOUT_LIST := $(VIEWS_DIR)/logs/layout.txt

.PHONY: views-layout-changed
$(LAYOUT_LIST): views-layout-changed
	@mkdir -p $(@D)
	@for file in $(HANDOFF_FILES); do [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done
	@if [ -n "$(VIEW_GDS)" ] && [ $(VIEW_GDS) -ot $(VIEW_DATABASE) ]; then \
	  echo "$(VIEW_GDS) is older than $(VIEW_DATABASE): run make final"; exit 1; fi
	@stat -c '%n %s %Y' $(HANDOFF_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The session environment changes the constraints and the models, so the
# views hang on it in the same way.
ENVIRONMENT_LIST := $(VIEWS_DIR)/logs/environment.txt
$(ENVIRONMENT_LIST): views-layout-changed
	@mkdir -p $(@D)
	@echo '$(VIEW_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every view and its file carry the level's cell name (VIEW_CELL), which for
# the derivative is not the name of the module.
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(VIEW_CELL),$(if $(VIEW_GDS),.gds) .v .lef .sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).lib $(VIEWS_DIR)/$(VIEW_CELL)_$(corner).spef)
LAYOUT_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/logs/layout_$(corner).txt)

# seven-layer technology set-up
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TECH_VIEWS_DIR := $(VIEWS_DIR)/tech
TECH_VIEW_FILES := $(addprefix $(TECH_VIEWS_DIR)/,$(notdir $(TECH_LEF)) rc.tcl sources.txt)

# The pin order after the header bytes is the floorplan's, from the layout
# settings of the level.
PIN_ORDER_SETTINGS := flow/config.tcl $(LEVEL_SETTINGS)

CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --cell $(VIEW_CELL) --netlist $(VIEWS_DIR)/$(VIEW_CELL).v \
  --def $(VIEW_DEF) --sdc $(VIEWS_DIR)/$(VIEW_CELL).sdc --clocks core_clk axil_clk \
  --corners $(VIEW_CORNERS) --libs $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).lib) \
  --spefs $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_CELL)_$(corner).spef) --tolerance $(VIEW_TOLERANCE) \
  --settings $(PIN_ORDER_SETTINGS)

# pin-range table of the integration notes
PIN_TABLE ?= doc/pin_table.rst
PIN_TABLE_OF = $(PYTHON_EXE) scripts/pin_table.py $(1) --cell $(VIEW_CELL) --settings $(PIN_ORDER_SETTINGS)

.PHONY: views views-table views-damaged check-techlef bad-techlef
views: $(VIEW_FILES) $(LAYOUT_TIMING) $(TECH_VIEW_FILES) scripts/check_views.py scripts/check_techlef.py \
  scripts/pin_table.py $(PIN_ORDER_SETTINGS)
	@( $(CHECK_VIEWS) $(if $(VIEW_GDS),--gds $(VIEWS_DIR)/$(VIEW_CELL).gds) --lef $(VIEWS_DIR)/$(VIEW_CELL).lef \
	    --layout-timing $(LAYOUT_TIMING); status=$$?; \
	  $(PYTHON_EXE) scripts/check_techlef.py $(KIT_TECH_LEF) $(TECH_VIEWS_DIR)/$(notdir $(TECH_LEF)) || status=1; \
	  $(call PIN_TABLE_OF,$(VIEWS_DIR)/$(VIEW_CELL).lef) --check $(PIN_TABLE) || status=1; \
	  exit $$status ) > $(VIEWS_DIR)/summary.txt; status=$$?; cat $(VIEWS_DIR)/summary.txt; exit $$status

# the committed table written again from the abstract, after a change of pins
views-table: $(VIEWS_DIR)/$(VIEW_CELL).lef scripts/pin_table.py $(PIN_ORDER_SETTINGS)
	$(call PIN_TABLE_OF,$<) > $(VIEWS_DIR)/logs/$(notdir $(PIN_TABLE))
	mv $(VIEWS_DIR)/logs/$(notdir $(PIN_TABLE)) $(PIN_TABLE)

# GDS and netlist as handed off, under the cell name
$(VIEWS_DIR)/$(VIEW_CELL).gds: $(LAYOUT_LIST) scripts/view_cell.py
	$(PYTHON_EXE) scripts/view_cell.py gds $(VIEW_GDS) $@ --cell $(VIEW_CELL)

$(VIEWS_DIR)/$(VIEW_CELL).v: $(LAYOUT_LIST) scripts/view_cell.py
	$(PYTHON_EXE) scripts/view_cell.py netlist $(VIEW_NETLIST) $@ --top $(DESIGN) --cell $(VIEW_CELL)

# The copy of the func constraints that the timing views are written from
# leaves out the input driver, because the model would count the driver of
# the clock ports into every arc and the top would see it twice.
VIEW_SDC := $(VIEWS_DIR)/logs/model.sdc
$(VIEW_SDC): $(SDC)
	@mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@

ABSTRACT_INPUTS := $(LAYOUT_LIST) $(ENVIRONMENT_LIST) flow/views.tcl flow/config.tcl flow/load.tcl $(LEVEL_SETTINGS)
VIEW_INPUTS := $(ABSTRACT_INPUTS) $(VIEW_SDC)

# $(call view_session,LOG,SETTINGS): one session, with SETTINGS in its environment
define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEW_ENV) $(2) VIEW_DATABASE=$(VIEW_DATABASE) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) VIEW_CELL=$(VIEW_CELL) \
	  timeout $(VIEW_TIMEOUT) $(PNR) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(VIEWS_DIR)/logs/$(1).log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -n $(VIEW_LOG_LINES) $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@sed -n 's/^worst slack/$(1) worst slack/p' $(VIEWS_DIR)/logs/$(1).log
endef

# Each corner is written in a session of its own: with several corners
# loaded, the fast view takes the slow corner's clock-to-output.
$(VIEWS_DIR)/$(VIEW_CELL)_%.lib $(VIEWS_DIR)/$(VIEW_CELL)_%.spef: $(VIEW_INPUTS)
	$(call view_session,$*,VIEW_CORNER=$*)

# the layout's own timing at one corner, on that corner's SPEF, for the
# comparison with its model
$(VIEWS_DIR)/logs/layout_%.txt: $(VIEWS_DIR)/$(VIEW_CELL)_%.spef $(VIEW_INPUTS) $(VIEW_SEPARATE_INPUTS)
	$(call view_session,layout_$*,VIEW_CORNER=$* VIEW_LAYOUT_TIMING=1 VIEW_FIGURES=$@)

# func constraints with every port budget's reference pin written out,
# chosen with all the view corners loaded
$(VIEWS_DIR)/$(VIEW_CELL).sdc: $(ABSTRACT_INPUTS) $(SDC)
	$(call view_session,constraints,VIEW_CORNER="$(VIEW_CORNERS)" VIEW_CONSTRAINTS=1)
	@if grep -q '^ *source' $@; then echo "$@ still sources a file"; exit 1; fi

$(VIEWS_DIR)/$(VIEW_CELL).lef: $(ABSTRACT_INPUTS)
	$(call view_session,abstract,VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_ABSTRACT=1)

# Damaged abstract: s_axis_tlast and s_axis_tvalid trade places. The check
# must fail on it, and on the pin order. Damaged FF layout timing: the worst
# hold 5 ps more and the earliest core_rst_n to s_axis_tready 5 ps less. The
# check must fail on both. Damaged GDS: the top cell under the other level's
# name. The check must fail on the name.
DAMAGED_VIEWS_DIR := $(VIEWS_DIR)/damaged
DAMAGED_TIMING := $(patsubst $(VIEWS_DIR)/logs/layout_FF.txt,$(DAMAGED_VIEWS_DIR)/layout_FF.txt,$(LAYOUT_TIMING))
DAMAGED_CELL := $(if $(filter $(DESIGN),$(VIEW_CELL)),$(DESIGN)_d6,$(DESIGN))
views-damaged: $(VIEW_FILES) $(LAYOUT_TIMING) scripts/check_views.py scripts/view_cell.py
	@mkdir -p $(DAMAGED_VIEWS_DIR)
	sed -E -e 's/^(  (PIN|END) )s_axis_tlast$$/\1swapped/' -e 's/^(  (PIN|END) )s_axis_tvalid$$/\1s_axis_tlast/' \
	  -e 's/^(  (PIN|END) )swapped$$/\1s_axis_tvalid/' $(VIEWS_DIR)/$(VIEW_CELL).lef > $(DAMAGED_VIEWS_DIR)/$(VIEW_CELL).lef
	awk '$$1 == "hold" { $$2 += 5 } $$1 == "through_min" && $$3 == "core_rst_n" && $$4 == "s_axis_tready" { $$2 -= 5 } 1' \
	  $(VIEWS_DIR)/logs/layout_FF.txt > $(DAMAGED_VIEWS_DIR)/layout_FF.txt
	$(PYTHON_EXE) scripts/view_cell.py gds $(VIEWS_DIR)/$(VIEW_CELL).gds $(DAMAGED_VIEWS_DIR)/$(VIEW_CELL).gds --cell $(DAMAGED_CELL)
	@if cmp -s $(VIEWS_DIR)/$(VIEW_CELL).lef $(DAMAGED_VIEWS_DIR)/$(VIEW_CELL).lef \
	  || cmp -s $(VIEWS_DIR)/logs/layout_FF.txt $(DAMAGED_VIEWS_DIR)/layout_FF.txt \
	  || cmp -s $(VIEWS_DIR)/$(VIEW_CELL).gds $(DAMAGED_VIEWS_DIR)/$(VIEW_CELL).gds; then echo "the copies are not damaged"; exit 1; fi
	@$(CHECK_VIEWS) --gds $(DAMAGED_VIEWS_DIR)/$(VIEW_CELL).gds --lef $(DAMAGED_VIEWS_DIR)/$(VIEW_CELL).lef \
	  --layout-timing $(DAMAGED_TIMING) > $(DAMAGED_VIEWS_DIR)/summary.txt; status=$$?; \
	  grep -E '^(fault|views) ' $(DAMAGED_VIEWS_DIR)/summary.txt; \
	  for fault in 'GDS top cells' 'LEF pin order' 'FF input hold:' 'FF input to output min, core_rst_n to s_axis_tready:'; do \
	    grep -q "^fault   $$fault" $(DAMAGED_VIEWS_DIR)/summary.txt \
	      || { echo "the view check did not fail on $$fault (exit $$status)"; exit 1; }; done; \
	  if [ $$status -ne 1 ]; then echo "the view check ended with $$status, not 1"; exit 1; fi

# Damaged pin table: the west end of the first range 0.1 um further east.
# The table check must fail on it.
views-table-damaged: $(VIEWS_DIR)/$(VIEW_CELL).lef $(PIN_TABLE) scripts/pin_table.py
	@mkdir -p $(DAMAGED_VIEWS_DIR)
	awk '!done && $$1 == "-" && $$3 == "to" { $$2 = sprintf("%.1f", $$2 + 0.1); $$0 = "     " $$0; done = 1 } 1' \
	  $(PIN_TABLE) > $(DAMAGED_VIEWS_DIR)/$(notdir $(PIN_TABLE))
	@if cmp -s $(PIN_TABLE) $(DAMAGED_VIEWS_DIR)/$(notdir $(PIN_TABLE)); then echo "the copy is not damaged"; exit 1; fi
	@$(call PIN_TABLE_OF,$(VIEWS_DIR)/$(VIEW_CELL).lef) --check $(DAMAGED_VIEWS_DIR)/$(notdir $(PIN_TABLE)) \
	  > $(DAMAGED_VIEWS_DIR)/pin_table.txt; status=$$?; cat $(DAMAGED_VIEWS_DIR)/pin_table.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^fault ' $(DAMAGED_VIEWS_DIR)/pin_table.txt; then \
	    echo "the table check did not fail on the damaged table (exit $$status)"; exit 1; fi

# Release 1.0, the layout that release 1.1 starts from, into views of its
# own. Its GDS is not in the build folder, so these views have none.
START_VIEWS_DIR ?= $(BUILD_DIR)/views-1.0
START_VIEW_SETTINGS := VIEWS_DIR=$(START_VIEWS_DIR) VIEW_DATABASE=$(BUILD_DIR)/finish/$(DESIGN).odb \
  VIEW_DEF=$(BUILD_DIR)/start/$(DESIGN).def VIEW_NETLIST=$(BUILD_DIR)/start/$(DESIGN).v VIEW_GDS= VIEW_ENV=

# Release 1.1, the layout that release 1.2 starts from, in the same way, from
# its ECO database and the checked copies of its DEF and netlist. It has no
# port gates, so its sessions run without the level's environment.
RELEASE11_VIEWS_DIR ?= $(BUILD_DIR)/views-1.1
RELEASE11_VIEW_SETTINGS := VIEWS_DIR=$(RELEASE11_VIEWS_DIR) VIEW_DATABASE=$(BUILD_DIR)/eco2/$(DESIGN).odb \
  VIEW_DEF=$(BUILD_DIR)/release11/$(DESIGN).def VIEW_NETLIST=$(BUILD_DIR)/release11/$(DESIGN).v VIEW_GDS= VIEW_ENV=

.PHONY: views-start views-release10 views-release11 views-release12 views-release13 views-compare views-compare-damaged views-table-damaged
.PHONY: views-compare-grade views-compare-grade-damaged
.NOTPARALLEL: views-compare views-compare-damaged views-compare-grade views-compare-grade-damaged
views-start:
	@$(MAKE) --no-print-directory views $(START_VIEW_SETTINGS)

views-release11:
	@$(MAKE) --no-print-directory views $(RELEASE11_VIEW_SETTINGS)

# Release 1.2, the layout that release 1.3 is compared with, from the
# releases' own chain in the build root
views-release12:
	@$(MAKE) --no-print-directory views LEVEL=willemite_cls_1_2 VIEWS_DIR=$(BUILD_ROOT)/views

# Release 1.0 from the releases' own chain in the build root, into views of
# its own
views-release10:
	@$(MAKE) --no-print-directory views-start LEVEL=willemite_cls_1_2

# Release 1.3, the layout that release 1.5 starts from, from its own level
views-release13:
	@$(MAKE) --no-print-directory views LEVEL=willemite_cls_1_3

# The two sides of a comparison, release 1.0 and release 1.1 unless the
# level names others (release 1.1 and release 1.2 with the clock rule below,
# for the released level)
COMPARE_BEFORE_DIR ?= $(START_VIEWS_DIR)
COMPARE_BEFORE_CELL ?= $(VIEW_CELL)
COMPARE_BEFORE_NAME ?= release-1.0
COMPARE_BEFORE_VIEWS ?= views-start
COMPARE_BEFORE_ENV ?=
COMPARE_AFTER_DIR ?= $(VIEWS_DIR)
COMPARE_AFTER_CELL ?= $(VIEW_CELL)
COMPARE_AFTER_NAME ?= release-1.1
COMPARE_AFTER_ENV ?= $(VIEW_ENV)

# The pins must be equal, and the obstructions and timing are reported.
COMPARE_VIEWS = $(PYTHON_EXE) scripts/compare_views.py --cells $(COMPARE_BEFORE_CELL) $(COMPARE_AFTER_CELL) \
  --corners $(VIEW_CORNERS) --names $(COMPARE_BEFORE_NAME) $(COMPARE_AFTER_NAME) \
  --before $(COMPARE_BEFORE_DIR) --after $(COMPARE_AFTER_DIR)

# the same with the mean clock arrivals of both sides
ARRIVAL_CLOCKS ?= core_clk axil_clk
ARRIVAL_LIMIT ?= 10
COMPARE_ARRIVALS := $(COMPARE_BEFORE_DIR)/logs/arrivals.txt $(COMPARE_AFTER_DIR)/logs/arrivals.txt
COMPARE_GRADE_VIEWS = $(COMPARE_VIEWS) --arrivals $(COMPARE_ARRIVALS) --arrival-clocks $(ARRIVAL_CLOCKS) \
  --arrival-limit $(ARRIVAL_LIMIT)

# Clock rule: every arc figure of every port at every corner may change by
# its clock's change in mean arrival and the tolerance, and the
# clock-to-output figures of the gated ports may also grow by their gate's
# delay. The figures from core_rst_n are shown and not judged.
# The tolerance covers what the patch's routing does to its neighbours. With
# only the axil_clk root buffer swapped, every axil_clk register arrived
# 3.0 ps later at SS to within 0.001 ps and every figure followed its clock
# to within 0.18 ps. In release 1.2's build, where the reset feed net is
# routed again to reach the new gates, scan_in[6]'s setup at SS moved 1.4 ps
# more than its clock, by coupling to that net, and every other figure 0.6 ps
# or less. 2 ps is the tolerance of the view check between model and layout.
CLOCK_RULE_TOLERANCE ?= 2
COMPARE_RULE_VIEWS = $(COMPARE_GRADE_VIEWS) --clock-rule $(CLOCK_RULE_TOLERANCE) \
  --arc-list $(VIEWS_DIR)/compare_arcs.csv

# Arrival rule, for a new layout on the earlier release's outline and pins,
# where every arc moves: each clock's mean arrival at every corner may move
# by COMPARE_ARRIVAL_LIMIT ps, and the change of every arc is listed by port
# group without being judged. A level sets either this or the clock rule.
COMPARE_ARRIVAL_LIMIT ?=
compare_arrival_views = $(COMPARE_VIEWS) --arrivals $(1) --arrival-clocks $(ARRIVAL_CLOCKS) \
  --arrival-rule $(COMPARE_ARRIVAL_LIMIT) --arc-list $(2)
COMPARE_ARRIVAL_VIEWS = $(call compare_arrival_views,$(COMPARE_ARRIVALS),$(VIEWS_DIR)/compare_arcs.csv)

# The choice is checked only where a comparison runs, because the views of
# the earlier release are made by a make of their own level, which inherits
# the limit when it is given on the command line.
COMPARE_RULE_CONFLICT = $(if $(and $(COMPARE_CLOCK_RULE),$(COMPARE_ARRIVAL_LIMIT)),\
  $(error COMPARE_CLOCK_RULE and COMPARE_ARRIVAL_LIMIT are both set for $(LEVEL)))
COMPARE_LEVEL_VIEWS = $(COMPARE_RULE_CONFLICT)$(if $(COMPARE_CLOCK_RULE),$(COMPARE_RULE_VIEWS),\
  $(if $(COMPARE_ARRIVAL_LIMIT),$(COMPARE_ARRIVAL_VIEWS),$(COMPARE_VIEWS)))
COMPARE_INPUTS := views $(COMPARE_BEFORE_VIEWS) $(if $(COMPARE_CLOCK_RULE)$(COMPARE_ARRIVAL_LIMIT),$(COMPARE_ARRIVALS)) \
  scripts/compare_views.py

COMPARE_REPORT := $(VIEWS_DIR)/compare.txt
views-compare: $(COMPARE_INPUTS)
	@$(COMPARE_LEVEL_VIEWS) > $(COMPARE_REPORT); status=$$?; cat $(COMPARE_REPORT); exit $$status

# Damaged abstract of the later release: the shape of s_axis_tvalid one M7
# track (0.064 um) east. The comparison must fail on that pin.
views-compare-damaged: $(COMPARE_INPUTS)
	@mkdir -p $(DAMAGED_VIEWS_DIR)
	awk '/^  PIN / { pin = $$2 } pin == "s_axis_tvalid" && $$1 == "RECT" { $$2 += 0.064; $$4 += 0.064; $$0 = "        " $$0 } 1' \
	  $(COMPARE_AFTER_DIR)/$(COMPARE_AFTER_CELL).lef > $(DAMAGED_VIEWS_DIR)/moved_pin.lef
	@if cmp -s $(COMPARE_AFTER_DIR)/$(COMPARE_AFTER_CELL).lef $(DAMAGED_VIEWS_DIR)/moved_pin.lef; then echo "the copy is not damaged"; exit 1; fi
	@$(COMPARE_LEVEL_VIEWS) --after-lef $(DAMAGED_VIEWS_DIR)/moved_pin.lef > $(DAMAGED_VIEWS_DIR)/compare.txt; status=$$?; \
	  grep -E '^(  fault|compare) ' $(DAMAGED_VIEWS_DIR)/compare.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^  fault  pin s_axis_tvalid:' $(DAMAGED_VIEWS_DIR)/compare.txt; then \
	    echo "the comparison did not fail on the moved pin (exit $$status)"; exit 1; fi
ifneq ($(COMPARE_CLOCK_RULE),)
	$(damaged_setup_arc)
endif

# Damaged SS model of the later release: the setup tables of one AXI4-Lite
# input moved by twice its allowance and 5 ps more, which leaves the figure at
# least 5 ps beyond its allowance whichever way the release moved it. The
# comparison must fail on that port.
DAMAGED_SETUP_PORT := s_axil_awaddr[3]
DAMAGED_LIB := $(DAMAGED_VIEWS_DIR)/$(COMPARE_AFTER_CELL)_SS.lib
define damaged_setup_arc
	@shift=$$(awk -v tolerance=$(CLOCK_RULE_TOLERANCE) \
	    '$$1 == "mean" && $$2 == "SS" && $$3 == "axil_clk" { mean[FILENAME == ARGV[1]] = $$4 } \
	    END { change = mean[0] - mean[1]; if (change < 0) change = -change; printf "%.2f", 2 * (change + tolerance) + 5 }' \
	    $(COMPARE_ARRIVALS)); \
	  echo "$(DAMAGED_SETUP_PORT) SS setup tables moved by $$shift ps"; \
	  awk -v port='"$(DAMAGED_SETUP_PORT)"' -v shift=$$shift \
	    '/^ *pin\(/ { inside = index($$0, port) > 0; type = "" } /^ *timing\(\)/ { type = "" } /timing_type :/ { type = $$3 } \
	    inside && type ~ /^setup_/ && /"/ { line = ""; rest = $$0; \
	      while (match(rest, /-?[0-9.]+/)) { line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + shift); \
	        rest = substr(rest, RSTART + RLENGTH) } \
	      $$0 = line rest } 1' $(COMPARE_AFTER_DIR)/$(COMPARE_AFTER_CELL)_SS.lib > $(DAMAGED_LIB)
	@if cmp -s $(COMPARE_AFTER_DIR)/$(COMPARE_AFTER_CELL)_SS.lib $(DAMAGED_LIB); then echo "the copy is not damaged"; exit 1; fi
	@$(COMPARE_RULE_VIEWS) --after-lib SS $(DAMAGED_LIB) > $(DAMAGED_VIEWS_DIR)/compare_setup.txt; status=$$?; \
	  grep -E '^(  fault|compare) ' $(DAMAGED_VIEWS_DIR)/compare_setup.txt; \
	  if [ $$status -ne 1 ] || ! grep -qF ' input setup SS $(DAMAGED_SETUP_PORT): ' $(DAMAGED_VIEWS_DIR)/compare_setup.txt; then \
	    echo "the comparison did not fail on the setup of $(DAMAGED_SETUP_PORT) (exit $$status)"; exit 1; fi
endef

# Damaged arrivals of the later release: the SS mean of axil_clk moved away
# from the earlier release's by the limit and 5 ps more. The comparison must
# fail on that clock. The moved-pin copy above fails under this rule as well.
DAMAGED_ARRIVAL_CLOCK := axil_clk
DAMAGED_ARRIVAL_CORNER := SS
DAMAGED_ARRIVALS := $(DAMAGED_VIEWS_DIR)/arrivals.txt
DAMAGED_ARRIVAL_VIEWS = $(call compare_arrival_views,$(COMPARE_BEFORE_DIR)/logs/arrivals.txt $(DAMAGED_ARRIVALS),\
  $(DAMAGED_VIEWS_DIR)/compare_arcs.csv)
.PHONY: views-compare-arrivals-damaged
.NOTPARALLEL: views-compare-arrivals-damaged
views-compare-arrivals-damaged: $(COMPARE_INPUTS) $(COMPARE_ARRIVALS)
	@if [ -z "$(COMPARE_ARRIVAL_LIMIT)" ]; then echo "COMPARE_ARRIVAL_LIMIT is not set for $(LEVEL)"; exit 1; fi$(COMPARE_RULE_CONFLICT)
	@mkdir -p $(DAMAGED_VIEWS_DIR)
	awk -v clock=$(DAMAGED_ARRIVAL_CLOCK) -v corner=$(DAMAGED_ARRIVAL_CORNER) -v limit=$(COMPARE_ARRIVAL_LIMIT) \
	  'FNR == NR { if ($$1 == "mean" && $$2 == corner && $$3 == clock) before = $$4; next } \
	  $$1 == "mean" && $$2 == corner && $$3 == clock { shift = limit + 5; if ($$4 < before) shift = -shift; \
	    $$4 = sprintf("%.3f", $$4 + shift) } 1' $(COMPARE_ARRIVALS) > $(DAMAGED_ARRIVALS)
	@if cmp -s $(COMPARE_AFTER_DIR)/logs/arrivals.txt $(DAMAGED_ARRIVALS); then echo "the copy is not damaged"; exit 1; fi
	@$(DAMAGED_ARRIVAL_VIEWS) > $(DAMAGED_VIEWS_DIR)/compare_arrivals.txt; status=$$?; \
	  grep -E '^(  fault|compare) ' $(DAMAGED_VIEWS_DIR)/compare_arrivals.txt; \
	  if [ $$status -ne 1 ] || ! grep -qE '^  fault  $(DAMAGED_ARRIVAL_CLOCK) $(DAMAGED_ARRIVAL_CORNER) mean arrival [0-9.]+ ps ' \
	    $(DAMAGED_VIEWS_DIR)/compare_arrivals.txt; then \
	    echo "the comparison did not fail on the $(DAMAGED_ARRIVAL_CORNER) arrival of $(DAMAGED_ARRIVAL_CLOCK) (exit $$status)"; \
	    exit 1; fi

# Each clock's mean arrival at every view corner against the level's first
# release, whose arrivals the chip's tree is balanced to, with the arrival
# limit, and the change of every arc listed by port group. A level that has
# such a comparison names the first release's views and how they are made.
FIRST_RELEASE_DIR ?=
FIRST_RELEASE_NAME ?=
FIRST_RELEASE_VIEWS ?=
FIRST_RELEASE_ARRIVALS := $(FIRST_RELEASE_DIR)/logs/arrivals.txt $(COMPARE_AFTER_DIR)/logs/arrivals.txt
COMPARE_FIRST_VIEWS = $(PYTHON_EXE) scripts/compare_views.py --cells $(VIEW_CELL) $(COMPARE_AFTER_CELL) \
  --corners $(VIEW_CORNERS) --names $(FIRST_RELEASE_NAME) $(COMPARE_AFTER_NAME) \
  --before $(FIRST_RELEASE_DIR) --after $(COMPARE_AFTER_DIR) --arrivals $(FIRST_RELEASE_ARRIVALS) \
  --arrival-clocks $(ARRIVAL_CLOCKS) --arrival-rule $(COMPARE_ARRIVAL_LIMIT) --arc-list $(VIEWS_DIR)/compare_first_arcs.csv

.PHONY: views-compare-first
.NOTPARALLEL: views-compare-first
views-compare-first: views $(FIRST_RELEASE_VIEWS) $(FIRST_RELEASE_ARRIVALS) scripts/compare_views.py
	@if [ -z "$(FIRST_RELEASE_DIR)" ] || [ -z "$(COMPARE_ARRIVAL_LIMIT)" ]; then \
	  echo "$(LEVEL) names no first release or no arrival limit"; exit 1; fi
	@$(COMPARE_FIRST_VIEWS) > $(VIEWS_DIR)/compare_first.txt; status=$$?; cat $(VIEWS_DIR)/compare_first.txt; exit $$status

# A speed grade against its base level, such as the derivative's 1.2 GHz
# grade against the derivative. The pins must be equal as above, and the mean
# clock arrivals of both sides are shown as well. The base level's views are
# not built here (make views LEVEL=willemite_cls_d6).
views-compare-grade: views $(COMPARE_ARRIVALS) scripts/compare_views.py
	@$(COMPARE_GRADE_VIEWS) > $(VIEWS_DIR)/compare_grade.txt; status=$$?; cat $(VIEWS_DIR)/compare_grade.txt; exit $$status

# Damaged abstract of the grade: the shape of core_clk one M5 track
# (0.048 um) east. The comparison must fail on that pin.
views-compare-grade-damaged: views $(COMPARE_ARRIVALS) scripts/compare_views.py
	@mkdir -p $(DAMAGED_VIEWS_DIR)
	awk '/^  PIN / { pin = $$2 } pin == "core_clk" && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; $$0 = "        " $$0 } 1' \
	  $(COMPARE_AFTER_DIR)/$(COMPARE_AFTER_CELL).lef > $(DAMAGED_VIEWS_DIR)/moved_clock_pin.lef
	@if cmp -s $(COMPARE_AFTER_DIR)/$(COMPARE_AFTER_CELL).lef $(DAMAGED_VIEWS_DIR)/moved_clock_pin.lef; then \
	  echo "the copy is not damaged"; exit 1; fi
	@$(COMPARE_GRADE_VIEWS) --after-lef $(DAMAGED_VIEWS_DIR)/moved_clock_pin.lef > $(DAMAGED_VIEWS_DIR)/compare_grade.txt; \
	  status=$$?; grep -E '^(  fault|  flag|compare) ' $(DAMAGED_VIEWS_DIR)/compare_grade.txt; \
	  if [ $$status -ne 1 ] || ! grep -q '^  fault  pin core_clk:' $(DAMAGED_VIEWS_DIR)/compare_grade.txt; then \
	    echo "the comparison did not fail on the moved pin (exit $$status)"; exit 1; fi

# Mean clock arrival at the registers of one set of views at every view
# corner, timed on the views' own netlist, SPEF and constraints with the
# flow's register set. The layout timing carries only the earliest and latest
# insertion, and the SRAM clocks and the spread of the tree keep both well
# away from the mean.
define ARRIVAL_SCRIPT
source $::env(FLOW_DIR)/config.tcl
set timing_corners [dict create]
foreach corner $::env(ARRIVAL_CORNERS) {
  dict set timing_corners $corner $corner
}
source $::env(FLOW_DIR)/load.tcl

set views_dir $::env(ARRIVAL_VIEWS_DIR)
set cell $::env(ARRIVAL_CELL)
read_verilog $views_dir/$cell.v
link_design $cell
foreach corner $::env(ARRIVAL_CORNERS) {
  read_spef -corner $corner $views_dir/${cell}_$corner.spef
}
read_sdc $views_dir/$cell.sdc
source $::env(FLOW_DIR)/report.tcl

set figures [open $::env(ARRIVAL_FIGURES) w]
foreach corner $::env(ARRIVAL_CORNERS) {
  foreach clock $::env(ARRIVAL_CLOCKS) {
    set times [lmap pin [register_clock_pins $clock] {rise_arrival $pin $corner}]
    set times [lsearch -all -inline -not $times {}]
    if {![llength $times]} {
      error "arrivals: no rising $clock edge at a register at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $figures [format "mean %s %s %.3f %d" $corner $clock $mean [llength $times]]
  }
}
close $figures
endef

# The script is written by make, so its folder is made first by make too.
ARRIVAL_SCRIPT_FILE := $(VIEWS_DIR)/logs/arrivals.tcl
$(ARRIVAL_SCRIPT_FILE): flow/views.mk
	$(shell mkdir -p $(@D))$(file >$@,$(value ARRIVAL_SCRIPT))

arrival_inputs = $(ARRIVAL_SCRIPT_FILE) flow/config.tcl flow/load.tcl flow/report.tcl $(LEVEL_SETTINGS) \
  $(addprefix $(1)/$(2),.v .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))

# $(call arrival_session,DIR,CELL,ENV)
define arrival_session
	@$(3) ARRIVAL_VIEWS_DIR=$(1) ARRIVAL_CELL=$(2) ARRIVAL_CORNERS="$(VIEW_CORNERS)" ARRIVAL_CLOCKS="$(ARRIVAL_CLOCKS)" \
	  ARRIVAL_FIGURES=$@ timeout $(VIEW_TIMEOUT) $(PNR) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(1)/logs/arrivals.log $(ARRIVAL_SCRIPT_FILE) > /dev/null 2>&1 \
	  || { rm -f $@; tail -n $(VIEW_LOG_LINES) $(1)/logs/arrivals.log; exit 1; }
	@sed 's/^mean/$(2) mean arrival/' $@
endef

$(COMPARE_BEFORE_DIR)/logs/arrivals.txt: $(call arrival_inputs,$(COMPARE_BEFORE_DIR),$(COMPARE_BEFORE_CELL))
	$(call arrival_session,$(COMPARE_BEFORE_DIR),$(COMPARE_BEFORE_CELL),$(COMPARE_BEFORE_ENV))

# One rule serves both sides where they share a folder, as views-start does.
ifneq ($(COMPARE_AFTER_DIR),$(COMPARE_BEFORE_DIR))
$(COMPARE_AFTER_DIR)/logs/arrivals.txt: $(call arrival_inputs,$(COMPARE_AFTER_DIR),$(COMPARE_AFTER_CELL))
	$(call arrival_session,$(COMPARE_AFTER_DIR),$(COMPARE_AFTER_CELL),$(COMPARE_AFTER_ENV))
endif

# the first release's side of views-compare-first, without the level's
# environment, since the first releases have no port gates on the reset pin
ifneq ($(FIRST_RELEASE_DIR),)
$(FIRST_RELEASE_DIR)/logs/arrivals.txt: $(call arrival_inputs,$(FIRST_RELEASE_DIR),$(VIEW_CELL))
	$(call arrival_session,$(FIRST_RELEASE_DIR),$(VIEW_CELL),)
endif

# The flow, the GDS merge and sign-off read the generated LEF. The RC table
# is the one set-up restricted to M1 to M7. Extraction and the GDS layer map
# are the kit's for all nine layers, so they are named and not copied.
$(TECH_VIEWS_DIR)/$(notdir $(TECH_LEF)): $(TECH_LEF) $(KIT_TECH_LEF) scripts/check_techlef.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/check_techlef.py $(KIT_TECH_LEF) $< > $(TECH_VIEWS_DIR)/check.txt \
	  || { cat $(TECH_VIEWS_DIR)/check.txt; exit 1; }
	cp $< $@

$(TECH_VIEWS_DIR)/rc.tcl: flow/rc.tcl
	@mkdir -p $(@D)
	cp $< $@

$(TECH_VIEWS_DIR)/sources.txt: flow/views.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  "$(notdir $(TECH_LEF))  from $(KIT_TECH_LEF) by flow/techlef.tcl, without $(shell sed -n 's/^set removed_layers {\(.*\)}/\1/p' flow/techlef.tcl) and the vias and via rules that name them" \
	  "  read by synthesis, every layout stage, the GDS merge (flow/gds.py) and sign-off ([platform] lef)" \
	  "rc.tcl  wire values of M1 to M7 and V1 to V6, read by synthesis and every layout stage" \
	  "not copied: $(PLATFORM_DIR)/rcx_patterns.rules (extraction) and $(PLATFORM_DIR)/KLayout/asap7.lyt (GDS layer map)" \
	  > $@

# technology LEF against the kit's, without a layout
TECH_CHECK_DIR ?= $(BUILD_DIR)/checks/techlef
check-techlef: $(TECH_LEF) $(KIT_TECH_LEF) scripts/check_techlef.py
	$(PYTHON_EXE) scripts/check_techlef.py $(KIT_TECH_LEF) $(TECH_LEF)

# Two bad copies, which the check must fail: the M7 pitch changed, and the
# kit's M8 left in after M7.
bad-techlef: $(TECH_LEF) $(KIT_TECH_LEF) scripts/check_techlef.py
	@mkdir -p $(TECH_CHECK_DIR)
	awk '/^LAYER M7/ { inside = 1 } inside && !done && sub(/PITCH 0\.064/, "PITCH 0.065") { done = 1 } /^END M7/ { inside = 0 } 1' \
	  $(TECH_LEF) > $(TECH_CHECK_DIR)/m7_pitch.lef
	awk 'FNR == NR { if (/^LAYER M8/) copy = 1; if (copy) block = block $$0 "\n"; if (/^END M8/) copy = 0; next } \
	  { print } /^END M7/ { printf "\n%s", block }' $(KIT_TECH_LEF) $(TECH_LEF) > $(TECH_CHECK_DIR)/m8_kept.lef
	@for damage in "m7_pitch:LAYER M7 differs" "m8_kept:LAYER M8 names a removed layer"; do \
	  name=$${damage%%:*}; expected=$${damage#*:}; \
	  cmp -s $(TECH_LEF) $(TECH_CHECK_DIR)/$$name.lef && { echo "$$name: the copy is not damaged"; exit 1; }; \
	  $(PYTHON_EXE) scripts/check_techlef.py $(KIT_TECH_LEF) $(TECH_CHECK_DIR)/$$name.lef > $(TECH_CHECK_DIR)/$$name.txt; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "fault: $$expected" $(TECH_CHECK_DIR)/$$name.txt; then \
	    echo "$$name: the check did not fail as expected (exit $$status)"; cat $(TECH_CHECK_DIR)/$$name.txt; exit 1; fi; \
	  echo "$$name: $$(grep -m 1 'fault:' $(TECH_CHECK_DIR)/$$name.txt)"; \
	done
