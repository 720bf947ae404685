# Release 1.2 against release 1.1 in eqcheck, and the pin reset gates in
# synthesis

scope_default_goal := $(.DEFAULT_GOAL)
comma := ,

FINAL_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
RELEASE11_NETLIST ?= $(BUILD_DIR)/release11/$(DESIGN).v
SCOPE_DIR ?= $(BUILD_DIR)/scope_equiv
SCOPE_DAMAGED_DIR ?= $(BUILD_DIR)/scope_equiv_damaged
SCOPE_WALL_S ?= 600
SCOPE_CONSTANTS := core_rst_n=1

.PHONY: scope-equiv scope-equiv-damaged define-synth define-changes define-changes-damaged

# copies of both netlists, one folder below the job's working folder
$(SCOPE_DIR)/release11.v: $(RELEASE11_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(SCOPE_DIR)/$(DESIGN).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# job
# The registers are paired by name and the design is taken in every mode,
# with scan_en and test_mode free. Only the core reset is held, at 1, since
# the pin gates and the tied bypass inputs differ from release 1.1 while it
# is asserted.
$(SCOPE_DIR)/eqcheck.yaml: tools/scope.mk
	@mkdir -p $(@D)
	@folder=$(notdir $(SCOPE_DIR)); \
	{ \
	  echo "input_paths:"; \
	  echo "  - '$$folder/release11.v'"; \
	  echo "  - '$$folder/$(DESIGN).v'"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach library,$(EQUIV_LIBERTY),'$(library)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['core_clk', 'axil_clk']"; \
	  echo "constants: {$(subst =,: ,$(SCOPE_CONSTANTS))}"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(SCOPE_WALL_S)"; \
	  echo "report_json: '$$folder/eqcheck.json'"; \
	} > $@

# The SRAMs are compared at their pins. eqcheck drops the fillers and taps,
# and the verdict script fails the job where it dropped anything else.
scope-equiv: $(SCOPE_DIR)/eqcheck.yaml $(SCOPE_DIR)/release11.v $(SCOPE_DIR)/$(DESIGN).v tools/scope_verdict.py
	@rm -f $(SCOPE_DIR)/eqcheck.json
	@status=0; cd -P $(SCOPE_DIR)/.. && timeout $$(( $(SCOPE_WALL_S) + 120 )) \
	  $(EQCHECK) --config $(notdir $(SCOPE_DIR))/eqcheck.yaml > $(notdir $(SCOPE_DIR))/eqcheck.log 2>&1 || status=$$?; \
	cd $(CURDIR) && { [ $$status = 0 ] || tail -5 $(SCOPE_DIR)/eqcheck.log; } && \
	python3 tools/scope_verdict.py --name scope-equiv --status $$status --report $(SCOPE_DIR)/eqcheck.json \
	  --log $(SCOPE_DIR)/eqcheck.log --constants $(SCOPE_CONSTANTS) $(SCOPE_DIR)/release11.v $(SCOPE_DIR)/$(DESIGN).v

# The NOR2 at the D input of a rule boundary register of dimension 3 becomes
# a NAND2. The job must then end in a non-equivalence, not in a time-out.
SCOPE_DAMAGED_REGISTER ?= g_dimension[3].u_dimension.boundary[0][0]

scope-equiv-damaged: $(FINAL_NETLIST) $(RELEASE11_NETLIST) scripts/swap_gate.py
	@mkdir -p $(BAD_DIR)
	python3 scripts/swap_gate.py '$(SCOPE_DAMAGED_REGISTER)' $(FINAL_NETLIST) $(BAD_DIR)/scope_equiv.v
	@cmp -s $(FINAL_NETLIST) $(BAD_DIR)/scope_equiv.v && { echo "scope-equiv-damaged: the copy did not change"; exit 1; } || true
	$(call expect_miss,scope-equiv,$(MAKE) --no-print-directory scope-equiv FINAL_NETLIST=$(BAD_DIR)/scope_equiv.v \
	  SCOPE_DIR=$(SCOPE_DAMAGED_DIR),NOT-EQUIVALENT (exit 1))

# synthesis with the pin reset gates
DEFINE_SYNTH_DIR ?= $(or $(RELEASE_SYNTH_DIR),$(BUILD_DIR)/synth_define)
DEFINE_RTL_DEFINES ?= $(CHECK_DEFINES)

define-synth:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DEFINE_SYNTH_DIR) RTL_DEFINES="$(DEFINE_RTL_DEFINES)"

# changes against release 1.0's synthesized netlist
# The two netlists that are compared with the define's are read as they are.
# As prerequisites, release 1.0's would be synthesized again whenever the RTL
# is touched.
BASE_SYNTH_NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
ECO3_SYNTH_NETLIST ?= $(ECO_SYNTH_NETLIST)

define-changes: define-synth scripts/netlist_changes.py
	@[ -f $(BASE_SYNTH_NETLIST) ] || { echo "define-changes: $(BASE_SYNTH_NETLIST) is missing"; exit 1; }
	python3 scripts/netlist_changes.py $(BASE_SYNTH_NETLIST) $(DEFINE_SYNTH_DIR)/$(DESIGN).v \
	  > $(DEFINE_SYNTH_DIR)/changes_define.txt
	@[ -f $(ECO3_SYNTH_NETLIST) ] || { echo "define-changes: $(ECO3_SYNTH_NETLIST) is missing"; exit 1; }
	python3 scripts/netlist_changes.py $(BASE_SYNTH_NETLIST) $(ECO3_SYNTH_NETLIST) \
	  > $(DEFINE_SYNTH_DIR)/changes_eco3.txt
	@for report in changes_define changes_eco3; do \
	  printf '%-15s' $$report; tail -n 1 $(DEFINE_SYNTH_DIR)/$$report.txt; \
	done

# The comparison must report the swapped gate of scope-equiv-damaged in the
# synthesized netlist, and refuse a netlist with a line it cannot read.
define-changes-damaged: scripts/netlist_changes.py scripts/swap_gate.py
	@[ -f $(BASE_SYNTH_NETLIST) ] || { echo "define-changes-damaged: $(BASE_SYNTH_NETLIST) is missing"; exit 1; }
	@mkdir -p $(BAD_DIR)
	python3 scripts/swap_gate.py '$(SCOPE_DAMAGED_REGISTER)' $(BASE_SYNTH_NETLIST) $(BAD_DIR)/changes_swap.v
	python3 scripts/netlist_changes.py $(BASE_SYNTH_NETLIST) $(BAD_DIR)/changes_swap.v > $(BAD_DIR)/changes_swap.txt
	@tail -n 1 $(BAD_DIR)/changes_swap.txt
	@grep -q '^netlist changes  0 added, 0 removed, 1 changed;' $(BAD_DIR)/changes_swap.txt \
	  && grep -qE '^  \S+  NOR2\S+ -> NAND2' $(BAD_DIR)/changes_swap.txt \
	  || { echo "define-changes-damaged: the swapped gate was not reported alone"; exit 1; }
	sed '0,/^ *wire /{/^ *wire /s/;$$/; ~/}' $(BASE_SYNTH_NETLIST) > $(BAD_DIR)/changes_unread.v
	@status=0; python3 scripts/netlist_changes.py $(BASE_SYNTH_NETLIST) $(BAD_DIR)/changes_unread.v \
	  > $(BAD_DIR)/changes_unread.txt || status=$$?; tail -n 1 $(BAD_DIR)/changes_unread.txt; \
	[ $$status = 1 ] || { echo "define-changes-damaged: an unreadable line gave exit $$status"; exit 1; }

.DEFAULT_GOAL := $(scope_default_goal)
