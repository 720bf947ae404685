# Targets that sign-off does not measure, checked by the project's own scripts

CHECKS_DIR ?= $(BUILD_DIR)/checks
BAD_DIR := $(CHECKS_DIR)/bad
CHECK_TIMEOUT ?= 900
CHECK_LOG_LINES ?= 400
PYTHON_EXE ?= python3
export PYTHONDONTWRITEBYTECODE := 1

FINAL_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
FINAL_GDS ?= $(BUILD_DIR)/final/$(DESIGN).gds
FINAL_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
SYNTH_NETLIST ?= $(NETLIST)
SCAN_REPORT ?= $(BUILD_DIR)/place/scan_chains.txt
LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CHECK_RTL := $(RTL_FILES)
SRAM_MODELS := $(wildcard models/fakeram*.v)

include tools/sim.mk

OWN_CHECKS := slvt_share grid_tracks outline upper_metal floorplan scan_shift reset_x reset_x_final power_window \
  $(LEVEL_OWN_CHECKS)
space := $(subst ,, )
OWN_KEYS := $(subst $(space),|,$(OWN_CHECKS))

# A derived level's rows in signoff/pending start with its prefix, so that
# each level's checks rewrite only their own rows.
OWN_ROW_PREFIX ?=

.PHONY: own-checks own-checks-bad $(addprefix check-,$(OWN_CHECKS)) $(addprefix bad-,$(OWN_CHECKS))

# $(call own_check,NAME,COMMAND): runs COMMAND into $(CHECKS_DIR)/NAME.log.
# Its last line that starts with NAME is the figure, and on a miss, or with
# no figure, that line becomes NAME.row for signoff/pending.
define own_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).row $(CHECKS_DIR)/$(1).status
	@{ timeout $(CHECK_TIMEOUT) $(2); echo $$? > $(CHECKS_DIR)/$(1).status; } 2>&1 \
	  | head -n $(CHECK_LOG_LINES) > $(CHECKS_DIR)/$(1).log
	@status=$$(cat $(CHECKS_DIR)/$(1).status 2>/dev/null || echo killed); \
	figure=$$(grep '^$(1)  ' $(CHECKS_DIR)/$(1).log | tail -n 1); \
	if [ "$$status" = 0 ] && [ -n "$$figure" ]; then echo "$$figure"; exit 0; fi; \
	[ -n "$$figure" ] || figure="$(1)  no figure (exit $$status), see $(CHECKS_DIR)/$(1).log"; \
	grep -v '^$(1)  ' $(CHECKS_DIR)/$(1).log | tail -n 5; echo "$$figure" | tee $(CHECKS_DIR)/$(1).row; exit 1
endef

# $(call expect_miss,NAME,COMMAND,TEXT): passes only when COMMAND fails and
# its figure contains TEXT
define expect_miss
	@{ timeout $(CHECK_TIMEOUT) $(2); echo $$? > $(BAD_DIR)/$(1).status; } 2>&1 \
	  | head -n $(CHECK_LOG_LINES) > $(BAD_DIR)/$(1).log
	@status=$$(cat $(BAD_DIR)/$(1).status 2>/dev/null || echo killed); \
	figure=$$(grep '^$(1)  ' $(BAD_DIR)/$(1).log | tail -n 1); \
	echo "bad input, exit $$status: $$figure"; \
	if [ "$$status" = 0 ] || ! echo "$$figure" | grep -q '$(3)'; then \
	  echo "$(1) passed a bad input, see $(BAD_DIR)/$(1).log"; exit 1; fi
endef

# all checks, then their rows in signoff/pending; other rows are kept, and
# levels checked side by side take turns at the file
own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  rm -f $(CHECKS_DIR)/$$check.row; \
	  if ! $(MAKE) --no-print-directory check-$$check; then \
	    status=1; mkdir -p $(CHECKS_DIR); \
	    [ -f $(CHECKS_DIR)/$$check.row ] || echo "$$check  did not run, its inputs could not be made" > $(CHECKS_DIR)/$$check.row; \
	  fi; \
	done; \
	mkdir -p $(BUILD_ROOT); exec 9> $(BUILD_ROOT)/pending.lock; flock 9; \
	{ if [ -f signoff/pending ]; then grep -v -E '^$(OWN_ROW_PREFIX)($(OWN_KEYS))( |$$)' signoff/pending; fi; \
	  for check in $(OWN_CHECKS); do sed 's/^/$(OWN_ROW_PREFIX)/' $(CHECKS_DIR)/$$check.row 2>/dev/null; done; } > $(CHECKS_DIR)/pending; \
	if [ -f signoff/pending ] || [ -s $(CHECKS_DIR)/pending ]; then cp $(CHECKS_DIR)/pending signoff/pending; fi; \
	exit $$status

own-checks-bad: $(addprefix bad-,$(OWN_CHECKS))

# SLVT share of the final netlist
check-slvt_share: $(FINAL_NETLIST) scripts/slvt_share.py scripts/netlist.py
	$(call own_check,slvt_share,python3 scripts/slvt_share.py $(FINAL_NETLIST))

bad-slvt_share: $(FINAL_NETLIST)
	@mkdir -p $(BAD_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(BAD_DIR)/slvt_share.v
	$(call expect_miss,slvt_share,python3 scripts/slvt_share.py $(BAD_DIR)/slvt_share.v,over 32%)

# M6 and M7 tracks under the supply straps
check-grid_tracks: $(FINAL_DEF) $(TECH_LEF) scripts/grid_tracks.py
	$(call own_check,grid_tracks,python3 scripts/grid_tracks.py $(FINAL_DEF) $(TECH_LEF))

# Every M7 strap is made 1 um wider.
bad-grid_tracks: $(FINAL_DEF) $(TECH_LEF)
	@mkdir -p $(BAD_DIR)
	sed -E 's/^( *(NEW|\+ ROUTED) M7 )([1-9][0-9]*) /\11\3 /' $< > $(BAD_DIR)/grid_tracks.def
	$(call expect_miss,grid_tracks,python3 scripts/grid_tracks.py $(BAD_DIR)/grid_tracks.def $(TECH_LEF),M7 .* over 25%)

# outline and starting utilization
check-outline: $(FINAL_DEF) $(SYNTH_NETLIST) scripts/outline.py scripts/netlist.py
	$(call own_check,outline,python3 scripts/outline.py $(FINAL_DEF) $(SYNTH_NETLIST) $(CHECK_LEFS))

# The die is made square.
bad-outline: $(FINAL_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(BAD_DIR)
	awk '$$1 == "DIEAREA" {$$8 = $$7} 1' $< > $(BAD_DIR)/outline.def
	$(call expect_miss,outline,python3 scripts/outline.py $(BAD_DIR)/outline.def $(SYNTH_NETLIST) $(CHECK_LEFS),long edge)

# nothing above M7 in the GDS
check-upper_metal: $(FINAL_GDS) scripts/upper_metal.py
	$(call own_check,upper_metal,$(PYTHON_EXE) scripts/upper_metal.py $(FINAL_GDS) $(LAYER_MAP))

# One square micron of M8, which is GDS layer 80 in the kit's map, in the top cell
bad-upper_metal: $(FINAL_GDS)
	@mkdir -p $(BAD_DIR)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(80, 0)).insert(db.DBox(1, 1, 2, 2)); layout.write(sys.argv[2])' \
	  $< $(BAD_DIR)/upper_metal.gds
	$(call expect_miss,upper_metal,$(PYTHON_EXE) scripts/upper_metal.py $(BAD_DIR)/upper_metal.gds $(LAYER_MAP),on M8)

# floorplan, grid and scan targets of the released layout
check-floorplan: $(FINAL_DEF) scripts/check_floorplan.tcl flow/config.tcl
	$(call own_check,floorplan,env STAGE=final openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl)

# the damaged copies of CI, made from the released layout
bad-floorplan: $(FINAL_DEF) scripts/check_floorplan.tcl
	$(call damaged_floorplans,final,checks/bad/floorplan)

# scan shift through the final netlist, chain lengths from the stitching report
# The kit has RVT cell models only, so the LVT and SLVT ones are copies
# under the other names.
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v)
KIT_CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

$(CHECKS_DIR)/cells/asap7_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

chain_lengths = $(shell awk '/^chain / {printf "+length%s=%s ", $$2, $$4}' $(1))

check-scan_shift: $(FINAL_NETLIST) $(SCAN_REPORT) tb/scan_shift_tb.sv $(CELL_MODELS)
	$(call own_check,scan_shift,$(call simulate_netlist,scan_shift_tb,$(SRAM_MODELS) tb/scan_shift_tb.sv \
	  $(FINAL_NETLIST),$(CELL_MODELS),$(call chain_lengths,$(SCAN_REPORT))))

# The scan input of the 1000th flop of chain 3 is tied high.
bad-scan_shift: $(FINAL_NETLIST) $(SCAN_REPORT) tb/scan_shift_tb.sv $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	name=$$(awk '/^chain 3 / {found = 1; next} found && ++count == 1000 {gsub(/\\/, "", $$1); print $$1; exit}' $(SCAN_REPORT)); \
	awk -v name="\\$$name " 'index($$0, name) {hit = 1} hit && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b1)") {hit = 0} 1' \
	  $(FINAL_NETLIST) > $(BAD_DIR)/scan_shift.v
	$(call expect_miss,scan_shift,$(call simulate_netlist,scan_shift_tb,$(SRAM_MODELS) tb/scan_shift_tb.sv \
	  $(BAD_DIR)/scan_shift.v,$(CELL_MODELS),$(call chain_lengths,$(SCAN_REPORT))),chains fail)

# control outputs after reset, on the RTL
check-reset_x: $(CHECK_RTL) tb/reset_x_tb.sv
	$(call own_check,reset_x,$(call simulate,reset_x_tb,$(CHECK_RTL) $(wildcard models/*.v) tb/reset_x_tb.sv))

# the same on the final netlist, in four states from unknown flops
check-reset_x_final: $(FINAL_NETLIST) tb/reset_x_tb.sv $(CELL_MODELS)
	$(call own_check,reset_x_final,bash -c 'set -o pipefail; $(call simulate_netlist,reset_x_tb,$(SRAM_MODELS) \
	  tb/reset_x_tb.sv $(FINAL_NETLIST),$(CELL_MODELS)) | sed "s/^reset_x  /reset_x_final  /"')

# The result port's valid register takes an unknown D in the final netlist.
bad-reset_x_final: $(FINAL_NETLIST) tb/reset_x_tb.sv $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	awk 'index($$0, "\\u_result_out.output_valid$$") {hit = 1} hit && sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)") {hit = 0} 1' \
	  $(FINAL_NETLIST) > $(BAD_DIR)/reset_x_final.v
	@cmp -s $(FINAL_NETLIST) $(BAD_DIR)/reset_x_final.v && { echo "bad-reset_x_final: no pin changed"; exit 1; } || true
	$(call expect_miss,reset_x_final,bash -c 'set -o pipefail; $(call simulate_netlist,reset_x_tb,$(SRAM_MODELS) \
	  tb/reset_x_tb.sv $(BAD_DIR)/reset_x_final.v,$(CELL_MODELS)) | sed "s/^reset_x  /reset_x_final  /"',unknown control output)

# The result FIFO's fill count loses its reset.
bad-reset_x: $(CHECK_RTL) tb/reset_x_tb.sv
	@mkdir -p $(BAD_DIR)
	sed "/^      fill <= '0;$$/d" rtl/cls_result_out.sv > $(BAD_DIR)/cls_result_out.sv
	cmp -s rtl/cls_result_out.sv $(BAD_DIR)/cls_result_out.sv && { echo "bad-reset_x: no line removed"; exit 1; } || true
	$(call expect_miss,reset_x,$(call simulate,reset_x_tb,$(subst rtl/cls_result_out.sv,$(BAD_DIR)/cls_result_out.sv,$(CHECK_RTL)) \
	  $(wildcard models/*.v) tb/reset_x_tb.sv),unknown control output)

# reset window of a level that holds one, from its last stage's log
FINAL_LOG ?= $(BUILD_DIR)/$(FINAL_STAGE)/$(FINAL_STAGE).log
RESET_WINDOW_ARGS ?=
check-reset_window: $(FINAL_DEF) scripts/reset_window.py
	$(call own_check,reset_window,python3 scripts/reset_window.py $(RESET_WINDOW_ARGS) $(FINAL_LOG))

# The axil_clk lead at the slow corner is raised to 25 ps.
bad-reset_window: $(FINAL_DEF)
	@mkdir -p $(BAD_DIR)
	sed -E 's/^(\S+ window slow lead axil_clk) \S+ ps$$/\1 25.0 ps/' $(FINAL_LOG) > $(BAD_DIR)/reset_window_stage.log
	$(call expect_miss,reset_window,python3 scripts/reset_window.py $(RESET_WINDOW_ARGS) $(BAD_DIR)/reset_window_stage.log,leads by 25.0)
ifneq ($(filter --pin-gates,$(RESET_WINDOW_ARGS)),)
	sed -E 's/^(\S+ window closed s_axis_tready at core_rst_n 0:) \S+$$/\1 X/' $(FINAL_LOG) > $(BAD_DIR)/reset_window_open.log
	$(call expect_miss,reset_window,python3 scripts/reset_window.py $(RESET_WINDOW_ARGS) $(BAD_DIR)/reset_window_open.log,s_axis_tready is X)
endif
