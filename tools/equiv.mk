# Equivalence of the placed and the final netlist to the RTL, in eqcheck

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
EQUIV_DIRS := $(BUILD_DIR)/place_equiv $(BUILD_DIR)/final_equiv
EQUIV_WALL_S ?= 1200
comma := ,

EQUIV_SRAMS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(foreach master,$(EQUIV_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

.PHONY: place-equiv final-equiv

# reference without scan_out
# The synthesis reference keeps scan_out, which the synthesized netlist ties
# low, so the laid-out netlists get a reference of their own. Only outputs can
# be removed, so scan_in stays there as an input that nothing reads.
# The placed netlist is the synthesized one's, and the final netlist is the
# release's, which may set other defines.
$(BUILD_DIR)/place_equiv/reference.v: EQUIV_DEFINES := $(RTL_DEFINES)
$(BUILD_DIR)/final_equiv/reference.v: EQUIV_DEFINES := $(CHECK_DEFINES)
$(EQUIV_DIRS:%=%/reference.v): %/reference.v: $(RTL_FILES) $(DESIGN_JSON) $(CHECK_DESIGN_JSON) tools/equiv.mk
	@mkdir -p $*
	$(GATESYN) ref --top $(DESIGN) $(addprefix -D,$(EQUIV_DEFINES)) $(addprefix -I,$(RTL_INCLUDE)) \
	  $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --findings $*/reference.findings \
	  -o $@ $(RTL_FILES) > $*/reference.log 2>&1 || { tail -5 $*/reference.log; exit 1; }

# netlists with scan_out turned into a wire
without_scan_out = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  head, body = text.split(";", 1); \
  head = re.sub(r",\s*scan_out\b", "", re.sub(r"\bscan_out\s*,", "", head)); \
  body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", body); \
  sys.exit("no scan_out port") if count != 1 else open(sys.argv[2], "w").write(head + ";" + body)' $(1) $(2)

$(BUILD_DIR)/place_equiv/$(DESIGN).v: $(BUILD_DIR)/place/$(DESIGN).odb tools/equiv.mk
	@mkdir -p $(@D)
	$(call without_scan_out,$(BUILD_DIR)/place/$(DESIGN).v,$@)

$(BUILD_DIR)/final_equiv/$(DESIGN).v: $(BUILD_DIR)/final/$(DESIGN).def tools/equiv.mk
	@mkdir -p $(@D)
	$(call without_scan_out,$(BUILD_DIR)/final/$(DESIGN).v,$@)

# eqcheck reads its inputs from below the folder that it runs in. A level
# that takes its synthesis from another level's folder gets a copy of that
# synthesis's hints in its own.
ifeq ($(SYNTH_DIR),$(BUILD_DIR)/synth)
EQUIV_HINTS_DIR := $(SYNTH_DIR)/stages
EQUIV_HINTS_COPY :=
else
EQUIV_HINTS_DIR := $(BUILD_DIR)/synth_hints/stages
EQUIV_HINTS_COPY := $(BUILD_DIR)/synth_hints/copied
$(EQUIV_HINTS_COPY): $(SYNTH_DIR)/$(DESIGN).v
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(SYNTH_DIR)/stages $(@D)/stages
	@touch $@
endif

# job, run from the real folder above the inputs
$(EQUIV_DIRS:%=%/eqcheck.yaml): %/eqcheck.yaml: %/reference.v tools/equiv.mk
	@folder=$(notdir $*); \
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case)\s' $*/reference.findings && golden_x=dont_care; \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['$$folder/reference.v', '$$folder/reference.v.boxes']"; \
	  echo "  - ['$$folder/$(DESIGN).v', '$$folder/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach library,$(EQUIV_LIBERTY),'$(library)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['$(patsubst $(BUILD_DIR)/%,%,$(EQUIV_HINTS_DIR))']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: '$$folder/eqcheck.json'"; \
	} > $@


# The final netlist carries the fillers and taps, which the checker drops.
EQUIV_JOBS := place-equiv $(if $(RELEASE_SYNTH_DIR),,final-equiv)
$(EQUIV_JOBS): %-equiv: $(BUILD_DIR)/%_equiv/eqcheck.yaml $(BUILD_DIR)/%_equiv/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v \
  $(EQUIV_HINTS_COPY)
	cd $(realpath $(BUILD_DIR)/$*_equiv/..) && timeout $$(( $(EQUIV_WALL_S) + 120 )) \
	  $(EQCHECK) --config $*_equiv/eqcheck.yaml \
	  > $*_equiv/eqcheck.log 2>&1 || { tail -5 $*_equiv/eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(BUILD_DIR)/$*_equiv/eqcheck.log

# final netlist against a synthesis of the release, in two steps
# Release 1.2's final netlist descends from release 1.0's synthesis, which
# has no port gates on the reset pin. The job above then proves every point
# but the two gated ports, whose cones the synthesis hints do not reach, and
# ends INCONCLUSIVE after 1200 s (also with the hints of the release's own
# synthesis, with the resets named, and in mode settled). A level that sets
# RELEASE_SYNTH_DIR proves instead that a synthesis of the RTL with the
# release's defines equals that RTL (synth-check, with its own hints), and
# that the final netlist equals that synthesis register by register. Both
# keep every register of the RTL under its own name, so the second job
# pairs them by name. It took 14 s and 5 s on release 1.2.
ifneq ($(RELEASE_SYNTH_DIR),)
FINAL_PAIR_DIR := $(BUILD_DIR)/final_pair
.PHONY: final-equiv final-pair final-equiv-damaged

$(FINAL_PAIR_DIR)/golden.v: $(RELEASE_SYNTH_DIR)/$(DESIGN).v tools/equiv.mk
	@mkdir -p $(@D)
	$(call without_scan_out,$<,$@)

$(FINAL_PAIR_DIR)/$(DESIGN).v: $(BUILD_DIR)/final_equiv/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

$(FINAL_PAIR_DIR)/reference.v.boxes: $(BUILD_DIR)/final_equiv/reference.v
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final_equiv/reference.v.boxes $@

$(FINAL_PAIR_DIR)/eqcheck.yaml: tools/equiv.mk
	@mkdir -p $(@D)
	@folder=$(notdir $(FINAL_PAIR_DIR)); \
	{ \
	  echo "input_paths:"; \
	  echo "  - ['$$folder/golden.v', '$$folder/reference.v.boxes']"; \
	  echo "  - ['$$folder/$(DESIGN).v', '$$folder/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach library,$(EQUIV_LIBERTY),'$(library)'))]"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'axil_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: '$$folder/eqcheck.json'"; \
	} > $@

FINAL_PAIR_INPUTS := $(addprefix $(FINAL_PAIR_DIR)/,eqcheck.yaml golden.v $(DESIGN).v reference.v.boxes)

# $(call final_pair_job,CANDIDATE): the paired job on a copy of a candidate
define final_pair_job
	( cd $(realpath $(FINAL_PAIR_DIR)/..) && timeout $$(( $(EQUIV_WALL_S) + 120 )) \
	  $(EQCHECK) --config $(notdir $(FINAL_PAIR_DIR))/eqcheck.yaml > $(notdir $(FINAL_PAIR_DIR))/eqcheck.log 2>&1 )
endef

final-equiv:
	$(MAKE) --no-print-directory synth-check SYNTH_DIR=$(RELEASE_SYNTH_DIR) RTL_DEFINES="$(CHECK_DEFINES)"
	@grep -m1 'Verdict' $(RELEASE_SYNTH_DIR)/eqcheck.log
	$(MAKE) --no-print-directory final-pair

final-pair: $(FINAL_PAIR_INPUTS)
	$(final_pair_job) || { tail -5 $(FINAL_PAIR_DIR)/eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(FINAL_PAIR_DIR)/eqcheck.log

# The paired job must end NOT-EQUIVALENT (exit 1) on a copy of the final
# netlist with one NOR2 turned into a NAND2 (the copy of scope-equiv-damaged).
final-equiv-damaged: $(FINAL_PAIR_INPUTS) scripts/swap_gate.py
	@mkdir -p $(BAD_DIR)
	python3 scripts/swap_gate.py '$(SCOPE_DAMAGED_REGISTER)' $(BUILD_DIR)/final_equiv/$(DESIGN).v \
	  $(FINAL_PAIR_DIR)/$(DESIGN).v
	@status=0; $(final_pair_job) || status=$$?; \
	cp $(BUILD_DIR)/final_equiv/$(DESIGN).v $(FINAL_PAIR_DIR)/$(DESIGN).v; \
	grep -m1 'Verdict' $(FINAL_PAIR_DIR)/eqcheck.log; \
	[ $$status = 1 ] || { echo "final-equiv-damaged: the job ended with $$status, not 1"; exit 1; }
endif
