# Synthesis runs in gatesyn and its equivalence check in eqcheck.

# The rules below must not become the Makefile's default goal.
tools_default_goal := $(.DEFAULT_GOAL)

DESIGN ?= willemite_cls
DESIGN_JSON ?= design.json
BUILD_DIR ?= $(CURDIR)/build
TECH_LEF ?= $(BUILD_DIR)/platform/asap7_tech_7m.lef

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 8
SYNTH_DIR ?= $(BUILD_DIR)/synth

SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc flow/rc.tcl tools/synth.tcl $(TECH_LEF) $(DESIGN_JSON)

.PHONY: synth synth-check synth-sizes

# A speed grade's CORE_PERIOD is for the layout: every level synthesizes at
# its base clock, so that a grade starts from its base level's netlist.
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	env -u CORE_PERIOD $(GATESYN) tools/synth.tcl out $(SYNTH_DIR) defines "$(RTL_DEFINES)" threads $(SYNTH_THREADS) lef $(TECH_LEF) \
	  files "$(RTL_FILES)" include "$(RTL_INCLUDE)" > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
synth: $(SYNTH_DIR)/$(DESIGN).v

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder above the netlist's.
synth-check: $(SYNTH_DIR)/$(DESIGN).v
	cd $(realpath $(SYNTH_DIR)/..) && $(EQCHECK) --config $(notdir $(SYNTH_DIR))/eqcheck.yaml \
	  > $(notdir $(SYNTH_DIR))/eqcheck.log 2>&1 || { tail -5 $(notdir $(SYNTH_DIR))/eqcheck.log; exit 1; }

# Cell counts of the first synthesis at several dimension counts, one run
# after the other
SIZES ?= 5 6 7
SIZES_DIR ?= $(BUILD_DIR)/synth_sizes
synth-sizes:
	@for dimensions in $(SIZES); do \
	  $(MAKE) --no-print-directory synth SYNTH_DIR=$(SIZES_DIR)/$$dimensions RTL_DEFINES=CLS_DIMENSIONS=$$dimensions || exit 1; \
	done
	@for dimensions in $(SIZES); do \
	  printf '%s %s %s\n' $$dimensions $$(grep -E '^(cells|registers) ' $(SIZES_DIR)/$$dimensions/results.txt | cut -d' ' -f2); \
	done | tee $(SIZES_DIR)/cells.txt

.DEFAULT_GOAL := $(tools_default_goal)
