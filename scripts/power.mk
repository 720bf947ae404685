# Workload power by unit, the SRAMs' enabled cycles and their allowance

POWER_SCRIPT := scripts/power_units.py
POWER_LIBERTY_DIR ?= $(PLATFORM_DIR)/lib/NLDM
POWER_BENCH := model/cls_model.sv tb/cls_traffic.sv tb/willemite_cls_tb.sv

# The level's sign-off run to read. Its files are not make targets, so
# nothing here rebuilds the layout, and a missing file fails the check.
POWER_RUN ?= $(BUILD_ROOT)/signoff/$(SIGNOFF_LEVEL)
POWER_INSTANCES ?= $(POWER_RUN)/power/instances.tsv
POWER_REPORT ?= $(POWER_RUN)/report.json
POWER_DEF ?= $(FINAL_DEF)
POWER_CONFIG ?= signoff/$(SIGNOFF_LEVEL).toml
POWER_UNITS_ARGS ?=

power_inputs = --instances $(1) --report $(2) --def $(POWER_DEF) --lef $(CHECK_LEFS)
power_check = python3 $(POWER_SCRIPT) check $(call power_inputs,$(1),$(2)) --liberty-dir $(POWER_LIBERTY_DIR) \
  --config $(POWER_CONFIG) $(POWER_UNITS_ARGS)

# A run to compare the enabled shares with, such as release 1.2's sign-off
# run, for the expected saving of the clock gates
POWER_BEFORE_RUN ?=
power_dimensions := $(patsubst CLS_DIMENSIONS=%,%,$(filter CLS_DIMENSIONS=%,$(CHECK_DEFINES)))
POWER_SRAMS := $(if $(power_dimensions),$(shell expr 6 + $(power_dimensions)),0)
SRAM_ACTIVITY_LOG := $(CHECKS_DIR)/sram_activity/bench.log
sram_saving = python3 $(POWER_SCRIPT) saving --activity $(1) --expect $(POWER_SRAMS) --liberty-dir $(POWER_LIBERTY_DIR) \
  $(if $(POWER_BEFORE_RUN),--instances $(POWER_BEFORE_RUN)/power/instances.tsv --report $(POWER_BEFORE_RUN)/report.json)

.PHONY: power-by-unit bad-power-by-unit power-units bad-power-units sram-activity bad-sram-activity

# power by unit, summing to sign-off's power_mw
power-by-unit: $(POWER_SCRIPT)
	$(call own_check,power_by_unit,python3 $(POWER_SCRIPT) units $(call power_inputs,$(POWER_INSTANCES),$(POWER_REPORT)))

# The parse-graph SRAM's row is left out of a copy of the instance list.
bad-power-by-unit: $(POWER_SCRIPT)
	@mkdir -p $(BAD_DIR)/power_by_unit
	awk -F '\t' '$$1 != "u_walker.u_graph.u_macro"' $(POWER_INSTANCES) > $(BAD_DIR)/power_by_unit/instances.tsv
	@cmp -s $(POWER_INSTANCES) $(BAD_DIR)/power_by_unit/instances.tsv && { echo "bad-power-by-unit: no row removed"; exit 1; } || true
	$(call expect_miss,power_by_unit,python3 $(POWER_SCRIPT) units $(call power_inputs,$(BAD_DIR)/power_by_unit/instances.tsv,$(POWER_REPORT)),mW apart)

# SRAMs at 3 mW or more in the IR run, and the workload at 40 mW or less
# with every SRAM at its own Liberty power
power-units: $(POWER_SCRIPT) $(POWER_CONFIG)
	$(call own_check,power_units,$(call power_check,$(POWER_INSTANCES),$(POWER_REPORT)))

# The parse-graph SRAM draws 2.5 mW less in a copy of the run, in its row and
# in power_mw alike, so that only the SRAM floor can catch it.
bad-power-units: $(POWER_SCRIPT) $(POWER_CONFIG)
	@mkdir -p $(BAD_DIR)/power_units
	awk -F '\t' -v OFS='\t' '$$1 == "u_walker.u_graph.u_macro" {$$3 -= 0.0025; $$6 -= 0.0025} 1' \
	  $(POWER_INSTANCES) > $(BAD_DIR)/power_units/instances.tsv
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["checks"]["power"]["figures"]["power_mw"]["value"] -= 2.5; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_REPORT) $(BAD_DIR)/power_units/report.json
	@cmp -s $(POWER_INSTANCES) $(BAD_DIR)/power_units/instances.tsv && { echo "bad-power-units: no row changed"; exit 1; } || true
	$(call expect_miss,power_units,$(call power_check,$(BAD_DIR)/power_units/instances.tsv,$(BAD_DIR)/power_units/report.json),u_walker.u_graph.u_macro .* below 3.0 mW)

# Enabled core_clk cycles of every SRAM in the workload, counted after reset
# on the RTL
sram-activity: $(CHECK_RTL) $(POWER_BENCH) tb/sram_activity_bind.sv $(POWER_SCRIPT)
	@mkdir -p $(dir $(SRAM_ACTIVITY_LOG))
	$(call simulate,willemite_cls_tb,$(CHECK_RTL) $(wildcard models/*.v) $(POWER_BENCH) tb/sram_activity_bind.sv,\
	  +test=workload) > $(SRAM_ACTIVITY_LOG) 2>&1 || { tail -20 $(SRAM_ACTIVITY_LOG); exit 1; }
	$(call own_check,sram_activity,$(call sram_saving,$(SRAM_ACTIVITY_LOG)))

# One SRAM's count is missing from a copy of the bench log.
bad-sram-activity: $(POWER_SCRIPT)
	@mkdir -p $(BAD_DIR)
	grep -v '^sram_activity .*u_walker.u_graph.u_macro' $(SRAM_ACTIVITY_LOG) > $(BAD_DIR)/sram_activity_bench.log
	@cmp -s $(SRAM_ACTIVITY_LOG) $(BAD_DIR)/sram_activity_bench.log && { echo "bad-sram-activity: no line removed"; exit 1; } || true
	$(call expect_miss,sram_activity,$(call sram_saving,$(BAD_DIR)/sram_activity_bench.log),bench counted)
