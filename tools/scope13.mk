# Release 1.3's RTL against release 1.2's description in eqcheck

scope13_default_goal := $(.DEFAULT_GOAL)
comma := ,

SCOPE13_DIR ?= $(BUILD_DIR)/scope13
SCOPE13_DAMAGED_DIR ?= $(BUILD_DIR)/scope13_damaged
SCOPE13_WALL_S ?= 900
SCOPE13_THREADS ?= 4
SCOPE13_MACROS := 11
SCOPE13_RTL := $(call design_field,files,designs/willemite_cls_1_3.json)
SCOPE13_RELEASE13_RTL ?= $(SCOPE13_RTL)
RELEASE12_DEFINES := $(call design_field,defines,designs/willemite_cls_1_2.json)
RELEASE13_DEFINES := $(call design_field,defines,designs/willemite_cls_1_3.json)
SCOPE13_LIBERTY := $(subst $(eval) ,$(comma) ,$(foreach library,$(EQUIV_LIBERTY),'$(library)'))

.PHONY: scope13 scope13-damaged

# $(call scope13_job,FOLDER,JOB): one job, run in the real folder above its
# inputs
define scope13_job
	( cd -P $(SCOPE13_DIR) && timeout $$(( $(SCOPE13_WALL_S) + 120 )) \
	  $(EQCHECK) --config $(1)/$(2).yaml > $(1)/$(2).log 2>&1 )
endef

# $(call scope13_verdict,NAME,FOLDER,JOB,STATUS,GOLDEN,CANDIDATE,REGISTERS)
scope13_verdict = python3 tools/scope13.py verdict --name $(1) --status $(4) --registers $(7) \
  --report $(SCOPE13_DIR)/$(2)/$(3).json --log $(SCOPE13_DIR)/$(2)/$(3).log \
  --masters $(EQUIV_SRAMS) --macros $(SCOPE13_MACROS) --liberty $(EQUIV_LIBERTY) \
  --golden $(SCOPE13_DIR)/$(5) --candidate $(SCOPE13_DIR)/$(6)

# synthesis of a release and its job against its own RTL
# The project's synthesis check, but with scan_en free as well.
define scope13_release
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(SCOPE13_DIR)/$(1) SYNTH_THREADS=$(SCOPE13_THREADS) \
	  RTL_FILES="$(2)" RTL_DEFINES="$(3)"
	@golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case)\s' $(SCOPE13_DIR)/$(1)/reference.findings && golden_x=dont_care; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['$(1)/reference.v', '$(1)/reference.v.boxes']"; \
	  echo "  - ['$(1)/$(DESIGN).v', '$(1)/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(SCOPE13_LIBERTY)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['$(1)/stages']"; \
	  echo "threads: $(SCOPE13_THREADS)"; \
	  echo "budget_wall_s: $(SCOPE13_WALL_S)"; \
	  echo "report_json: '$(1)/rtl.json'"; \
	} > $(SCOPE13_DIR)/$(1)/rtl.yaml
endef

# Both syntheses keep every register of the RTL under its own name, so the
# paired job matches them one to one. The macros' clk pins, the only change,
# are tied to one new input in copies of both netlists, and the clock gates
# of release 1.3, which then drive nothing, are taken out. Every other macro
# pin is compared, and no input is held.
scope13: tools/scope13.py tools/scope_verdict.py
	$(call scope13_release,release12,$(SCOPE13_RTL),$(RELEASE12_DEFINES))
	$(call scope13_release,release13,$(SCOPE13_RELEASE13_RTL),$(RELEASE13_DEFINES))
	@mkdir -p $(SCOPE13_DIR)/pair
	@for release in release12 release13; do \
	  python3 tools/scope13.py cut --masters $(EQUIV_SRAMS) --count $(SCOPE13_MACROS) \
	    $(SCOPE13_DIR)/$$release/$(DESIGN).v $(SCOPE13_DIR)/pair/$$release.v || exit 1; \
	done
	@{ \
	  echo "input_paths:"; \
	  echo "  - 'pair/release12.v'"; \
	  echo "  - 'pair/release13.v'"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(SCOPE13_LIBERTY)]"; \
	  echo "registers: paired"; \
	  echo "clock: ['core_clk', 'axil_clk']"; \
	  echo "threads: $(SCOPE13_THREADS)"; \
	  echo "budget_wall_s: $(SCOPE13_WALL_S)"; \
	  echo "report_json: 'pair/eqcheck.json'"; \
	} > $(SCOPE13_DIR)/pair/eqcheck.yaml
	@rm -f $(SCOPE13_DIR)/release12/rtl.json $(SCOPE13_DIR)/release13/rtl.json $(SCOPE13_DIR)/pair/eqcheck.json
	@failed=0; \
	status=0; $(call scope13_job,release12,rtl) || status=$$?; \
	$(call scope13_verdict,scope13-rtl12,release12,rtl,$$status,release12/reference.v,release12/$(DESIGN).v,free) \
	  || failed=1; \
	status=0; $(call scope13_job,release13,rtl) || status=$$?; \
	$(call scope13_verdict,scope13-rtl13,release13,rtl,$$status,release13/reference.v,release13/$(DESIGN).v,free) \
	  || failed=1; \
	status=0; $(call scope13_job,pair,eqcheck) || status=$$?; \
	[ $$status = 0 ] || grep -m3 -E 'Found difference|points that differ' $(SCOPE13_DIR)/pair/eqcheck.log | cut -c1-300; \
	$(call scope13_verdict,scope13,pair,eqcheck,$$status,pair/release12.v,pair/release13.v,paired) \
	  || failed=1; \
	exit $$failed

# The action macro's write enable is held low while scan_en is high, in a
# copy of its wrapper. The paired job must then end in a non-equivalence,
# not in a time-out, which also shows that scan_en is not held.
SCOPE13_DAMAGED_FILE := rtl/cls_sram_256x32.sv

scope13-damaged: $(SCOPE13_DAMAGED_FILE)
	@mkdir -p $(SCOPE13_DAMAGED_DIR)/rtl $(BAD_DIR)
	sed 's/^\( *\.we_in *(\)write)/\1write \& ~test_enable)/' $< > $(SCOPE13_DAMAGED_DIR)/$<
	@cmp -s $< $(SCOPE13_DAMAGED_DIR)/$< && { echo "scope13-damaged: the copy did not change"; exit 1; } || true
	$(call expect_miss,scope13,$(MAKE) --no-print-directory scope13 SCOPE13_DIR=$(SCOPE13_DAMAGED_DIR) \
	  SCOPE13_RELEASE13_RTL="$(SCOPE13_RTL:$<=$(SCOPE13_DAMAGED_DIR)/$<)",NOT-EQUIVALENT (exit 1))

.DEFAULT_GOAL := $(scope13_default_goal)
