# Equivalence of the placed netlist to the RTL, in eqcheck

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PLACE_EQUIV_DIR ?= $(BUILD_DIR)/place_equiv
EQUIV_WALL_S ?= 1200
comma := ,

EQUIV_SRAMS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(foreach master,$(EQUIV_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

.PHONY: place-equiv

# reference without scan_out
# The synthesis reference keeps scan_out, which the synthesized netlist ties
# low, so the placed netlist gets a reference of its own. Only outputs can be
# removed, so scan_in stays there as an input that nothing reads.
$(PLACE_EQUIV_DIR)/reference.v: $(RTL_FILES) $(SYNTH_DIR)/dimensions.txt tools/equiv.mk
	@mkdir -p $(PLACE_EQUIV_DIR)
	$(GATESYN) ref --top $(DESIGN) -G DIMENSIONS=$(DIMENSIONS) $(addprefix -I,$(RTL_INCLUDE)) \
	  $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --findings $(PLACE_EQUIV_DIR)/reference.findings \
	  -o $@ $(RTL_FILES) > $(PLACE_EQUIV_DIR)/reference.log 2>&1 || { tail -5 $(PLACE_EQUIV_DIR)/reference.log; exit 1; }

# placed netlist with scan_out turned into a wire
$(PLACE_EQUIV_DIR)/$(DESIGN).v: $(BUILD_DIR)/place/$(DESIGN).odb tools/equiv.mk
	@mkdir -p $(PLACE_EQUIV_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  head, body = text.split(";", 1); \
	  head = re.sub(r",\s*scan_out\b", "", re.sub(r"\bscan_out\s*,", "", head)); \
	  body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out;", r"wire \1scan_out;", body); \
	  sys.exit("no scan_out port") if count != 1 else open(sys.argv[2], "w").write(head + ";" + body)' \
	  $(BUILD_DIR)/place/$(DESIGN).v $@

# job, run from the real folder above the inputs
$(PLACE_EQUIV_DIR)/eqcheck.yaml: $(PLACE_EQUIV_DIR)/reference.v tools/equiv.mk
	@folder=$(notdir $(PLACE_EQUIV_DIR)); \
	golden_x=free; \
	grep -qE '^(x|undriven|full_case|parallel_case)\s' $(PLACE_EQUIV_DIR)/reference.findings && golden_x=dont_care; \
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
	  echo "hints: ['$(notdir $(SYNTH_DIR))/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: '$$folder/eqcheck.json'"; \
	} > $@


place-equiv: $(PLACE_EQUIV_DIR)/eqcheck.yaml $(PLACE_EQUIV_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v
	cd $(realpath $(PLACE_EQUIV_DIR)/..) && timeout $$(( $(EQUIV_WALL_S) + 120 )) \
	  $(EQCHECK) --config $(notdir $(PLACE_EQUIV_DIR))/eqcheck.yaml \
	  > $(notdir $(PLACE_EQUIV_DIR))/eqcheck.log 2>&1 || { tail -5 $(notdir $(PLACE_EQUIV_DIR))/eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(PLACE_EQUIV_DIR)/eqcheck.log
