# willemite_cls: synthesis, layout and sign-off

DESIGN := willemite_cls

# A stage that fails leaves no database behind, so make runs it again.
.DELETE_ON_ERROR:
THREADS ?= 8

# Three levels share the RTL and the flow: release 1.5's willemite_cls with
# five dimensions, the six-dimension derivative willemite_cls_d6, and its
# 1.2 GHz grade willemite_cls_d6_1200. LEVEL picks one, and its file in
# flow/levels sets the design description, the build folder, the last layout
# stage and the settings that differ. LEVEL=willemite_cls_1_2 rebuilds the
# releases 1.0 to 1.2 of willemite_cls, and LEVEL=willemite_cls_1_3 release
# 1.3, which release 1.5 starts from.
LEVEL ?= willemite_cls
BUILD_ROOT ?= build

# A level's file exports the settings that its flow reads from the
# environment. Another level's make, which may have started this one, must
# not pass its own on.
unexport PIN_RESET_GATES CORE_PERIOD
include flow/levels/$(LEVEL).mk
SIGNOFF_LEVEL ?= $(LEVEL)

export FLOW_DIR := flow
export BUILD_DIR := $(BUILD_ROOT)$(LEVEL_FOLDER)

# RTL files, include folders and defines from the level's design description
# (NAME=VALUE, the configuration defines, such as CLS_DIMENSIONS)
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  print(" ".join(f"{key}={value[key]}" for key in value) if isinstance(value, dict) else " ".join(value))' \
  $(or $(2),$(DESIGN_JSON)) $(1))
RTL_FILES := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)

# the defines of the proofs, benches and views, where a level's release
# differs from what its synthesis reads
CHECK_DESIGN_JSON ?= $(DESIGN_JSON)
CHECK_DEFINES := $(call design_field,defines,$(CHECK_DESIGN_JSON))

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF ?= $(BUILD_ROOT)/platform/asap7_tech_7m.lef
SYNTH_DIR ?= $(BUILD_DIR)/synth
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v
export SDC ?= constraints/func.sdc

FLOW_COMMON := flow/config.tcl flow/load.tcl flow/rc.tcl flow/straps.tcl $(LEVEL_SETTINGS) $(LEVEL_BASE_SETTINGS)

-include tools/tools.mk
include tools/pnr.mk

.PHONY: all layout floorplan grid scan place cts route eco finish start eco2 release11 eco3 release13 tie_eco eco-synth gds \
  final picture \
  picture-routed congestion check check-floorplan-stage check-place-stage early clean-layout sram-clock-report

all: layout
layout: place picture check

# Each stage reads the database of the one before and writes its own with a
# DEF beside it, so make restarts from the stage whose inputs changed.

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(NETLIST) $(TECH_LEF) flow/floorplan.tcl $(FLOW_COMMON)
	$(call pnr_stage,floorplan)
floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb

$(BUILD_DIR)/grid/$(DESIGN).odb: $(BUILD_DIR)/floorplan/$(DESIGN).odb flow/grid.tcl $(FLOW_COMMON)
	$(call pnr_stage,grid)
grid: $(BUILD_DIR)/grid/$(DESIGN).odb

$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/grid/$(DESIGN).odb flow/scan.tcl $(FLOW_COMMON)
	$(call pnr_stage,scan)
scan: $(BUILD_DIR)/scan/$(DESIGN).odb

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/scan/$(DESIGN).odb $(SDC) flow/place.tcl flow/pin_gates.tcl flow/scan_chains.tcl $(FLOW_COMMON)
	$(call pnr_stage,place)
place: $(BUILD_DIR)/place/$(DESIGN).odb

TIMED_STAGE := $(SDC) flow/report.tcl flow/resets.tcl flow/clock_trim.tcl $(FLOW_COMMON) $(PNR_SETTINGS)

$(BUILD_DIR)/cts/$(DESIGN).odb: $(BUILD_DIR)/place/$(DESIGN).odb flow/cts.tcl $(TIMED_STAGE)
	$(call pnr_stage,cts)
cts: $(BUILD_DIR)/cts/$(DESIGN).odb

$(BUILD_DIR)/route/$(DESIGN).odb: $(BUILD_DIR)/cts/$(DESIGN).odb flow/route.tcl $(TIMED_STAGE)
	$(call pnr_stage,route)
route: $(BUILD_DIR)/route/$(DESIGN).odb

$(BUILD_DIR)/eco/$(DESIGN).odb: $(BUILD_DIR)/route/$(DESIGN).odb flow/eco.tcl flow/reroute.tcl $(TIMED_STAGE)
	$(call pnr_stage,eco)
eco: $(BUILD_DIR)/eco/$(DESIGN).odb

$(BUILD_DIR)/finish/$(DESIGN).odb: $(BUILD_DIR)/eco/$(DESIGN).odb flow/finish.tcl $(TIMED_STAGE)
	$(call pnr_stage,finish)
finish: $(BUILD_DIR)/finish/$(DESIGN).odb

# Release 1.1 is an ECO on the finished layout of release 1.0 (commit
# 8a1b68d). The stages above rebuild that layout unchanged, and its DEF and
# netlist must match the checksums of release 1.0's build from an empty
# folder at 8 threads before the ECO reads its database. The checked copies
# are the start that sign-off compares the release with.
START_DEF_SHA256 := aa84126c8d1b955b484a042f89671993867ab3a73c3a66fc3ba342d89a9dc3a5
START_NETLIST_SHA256 := 0f5a18c470cf96523b243aed88780d7ea623b50e560f142e31c5eab161d638ee

$(BUILD_DIR)/start/$(DESIGN).def: $(BUILD_DIR)/finish/$(DESIGN).odb
	printf '%s  %s\n' $(START_DEF_SHA256) $(BUILD_DIR)/finish/$(DESIGN).def \
	  $(START_NETLIST_SHA256) $(BUILD_DIR)/finish/$(DESIGN).v | sha256sum --check
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/finish/$(DESIGN).v $(@D)/$(DESIGN).v
	cp $(BUILD_DIR)/finish/$(DESIGN).def $@
start: $(BUILD_DIR)/start/$(DESIGN).def

$(BUILD_DIR)/eco2/$(DESIGN).odb: $(BUILD_DIR)/start/$(DESIGN).def flow/eco2.tcl flow/reroute.tcl $(TIMED_STAGE)
	$(call pnr_stage,eco2)
eco2: $(BUILD_DIR)/eco2/$(DESIGN).odb

# Release 1.2 is a functional ECO on the routed layout of release 1.1
# (commit 7e53bd8), whose DEF and netlist must match their checksums before
# the ECO reads its database. The checked copies are the start that sign-off
# compares the release with.
$(BUILD_DIR)/release11/$(DESIGN).def: $(BUILD_DIR)/eco2/$(DESIGN).odb
	printf '%s  %s\n' $(RELEASE11_DEF_SHA256) $(BUILD_DIR)/eco2/$(DESIGN).def \
	  $(RELEASE11_NETLIST_SHA256) $(BUILD_DIR)/eco2/$(DESIGN).v | sha256sum --check
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/eco2/$(DESIGN).v $(@D)/$(DESIGN).v
	cp $(BUILD_DIR)/eco2/$(DESIGN).def $@
$(BUILD_DIR)/release11/$(DESIGN).v: $(BUILD_DIR)/release11/$(DESIGN).def ;
release11: $(BUILD_DIR)/release11/$(DESIGN).def

$(BUILD_DIR)/eco3/$(DESIGN).odb: $(BUILD_DIR)/release11/$(DESIGN).def flow/eco3.tcl flow/pin_gates.tcl flow/reroute.tcl \
  $(TIMED_STAGE)
	$(call pnr_stage,eco3)
eco3: $(BUILD_DIR)/eco3/$(DESIGN).odb

# The same script patches release 1.0's synthesized netlist, which sign-off
# compares the final netlist with.
ECO_SYNTH_NETLIST := $(BUILD_DIR)/eco3/synth/$(DESIGN).v
$(ECO_SYNTH_NETLIST): $(NETLIST) flow/eco3.tcl flow/pin_gates.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	ECO_NETLIST=$(NETLIST) ECO_NETLIST_OUT=$@ $(call pnr_script,$(@D)/patch.log,flow/eco3.tcl) > /dev/null 2>&1 \
	  || { tail -5 $(@D)/patch.log; exit 1; }
eco-synth: $(ECO_SYNTH_NETLIST)

# Release 1.5 is a metal-only ECO on the routed layout of release 1.3
# (commit 0919e1c), which its own level rebuilds. Its DEF and netlist must
# match their checksums before the ECO reads a copy of them, and the copy is
# the start that sign-off compares the release with.
$(RELEASE13_FINAL).def:
	$(MAKE) --no-print-directory final LEVEL=willemite_cls_1_3

$(BUILD_DIR)/release13/$(DESIGN).def: $(RELEASE13_FINAL).def
	printf '%s  %s\n' $(RELEASE13_DEF_SHA256) $(RELEASE13_FINAL).def \
	  $(RELEASE13_NETLIST_SHA256) $(RELEASE13_FINAL).v | sha256sum --check
	@mkdir -p $(@D)
	cp $(RELEASE13_FINAL).v $(@D)/$(DESIGN).v
	cp $(RELEASE13_FINAL).def $@
release13: $(BUILD_DIR)/release13/$(DESIGN).def

# The ECO routes in a session of its own, the held clock wiring is spliced
# back from release 1.3's DEF, and the layout is timed and trimmed in func
# mode, which writes the stage's database, and timed in shift mode. Release
# 1.3 is timed the same way for the record.
TIE_ECO_DIR := $(BUILD_DIR)/tie_eco
tie_eco_timing = TIMING_DEF=$(1) TIMING_MODE=$(2) TIMING_LABEL=$(3) $(4) \
  $(call pnr_script,$(TIE_ECO_DIR)/timing_$(5).log,flow/tie_eco_timing.tcl) > /dev/null 2>&1 \
  || { tail -5 $(TIE_ECO_DIR)/timing_$(5).log; exit 1; }

$(BUILD_DIR)/tie_eco/$(DESIGN).odb: $(BUILD_DIR)/release13/$(DESIGN).def $(BUILD_DIR)/grid/$(DESIGN).odb flow/tie_eco.tcl \
  flow/ties.tcl flow/splice_wiring.py flow/tie_eco_timing.tcl constraints/shift.sdc $(TIMED_STAGE)
	$(call pnr_stage,tie_eco)
	python3 flow/splice_wiring.py $(TIE_ECO_DIR)/routed.def $(BUILD_DIR)/release13/$(DESIGN).def \
	  $(TIE_ECO_DIR)/clock_nets_held.txt $(TIE_ECO_DIR)/spliced.def
	$(call tie_eco_timing,$(TIE_ECO_DIR)/spliced.def,func,tie_eco,TIMING_WRITE=1,func)
	python3 flow/splice_wiring.py --compare $(TIE_ECO_DIR)/$(DESIGN).def $(BUILD_DIR)/release13/$(DESIGN).def \
	  $(TIE_ECO_DIR)/clock_nets_held.txt
	$(call tie_eco_timing,$(TIE_ECO_DIR)/$(DESIGN).def,shift,tie_eco,,shift)
	$(call tie_eco_timing,$(BUILD_DIR)/release13/$(DESIGN).def,func,release-1.3,,release13_func)
	$(call tie_eco_timing,$(BUILD_DIR)/release13/$(DESIGN).def,shift,release-1.3,,release13_shift)
tie_eco: $(BUILD_DIR)/tie_eco/$(DESIGN).odb

# The final DEF and netlist are those of the level's last stage (the tie ECO
# of release 1.5, the ECO stage of release 1.2, the finish stage of release
# 1.3, the derivative and its grade), and the GDS is
# streamed from that DEF by KLayout with the kit's cell layouts. The SRAMs
# have no layout and stay empty.
VTS := R L SL
SRAM_MASTERS := fakeram7_64x256 fakeram_256x64 fakeram7_256x32
LAYOUT_LEFS := $(TECH_LEF) $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final/$(DESIGN).def: $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).odb
	@mkdir -p $(BUILD_DIR)/final
	cp $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).def $@
	cp $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).v $(BUILD_DIR)/final/$(DESIGN).v

$(BUILD_DIR)/final/$(DESIGN).v: $(BUILD_DIR)/final/$(DESIGN).def ;

$(BUILD_DIR)/final/$(DESIGN).gds: $(BUILD_DIR)/final/$(DESIGN).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(LAYOUT_LEFS))" -rd gds_files="$(CELL_GDS)" -rd empty='fakeram.*' \
	  > $(BUILD_DIR)/final/gds.log 2>&1 || { tail -5 $(BUILD_DIR)/final/gds.log; exit 1; }
gds: $(BUILD_DIR)/final/$(DESIGN).gds

final: $(BUILD_DIR)/final/$(DESIGN).def $(BUILD_DIR)/final/$(DESIGN).gds

# A released level's build must give its release's final DEF and netlist.
.PHONY: final-checksums
final-checksums: final
ifneq ($(FINAL_DEF_SHA256),)
	printf '%s  %s\n' $(FINAL_DEF_SHA256) $(BUILD_DIR)/final/$(DESIGN).def \
	  $(FINAL_NETLIST_SHA256) $(BUILD_DIR)/final/$(DESIGN).v | sha256sum --check
endif

# Layout picture, drawn by OpenROAD from the DEF. Cells under a pixel are not
# drawn, so the picture is taken at 0.1 um a pixel and scaled down, to 800
# pixels and a small palette.
$(PICTURE): $(BUILD_DIR)/place/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=place IMAGE=$(BUILD_DIR)/place/layout.png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
	convert $(BUILD_DIR)/place/layout.png -resize 800x -colors 32 PNG8:$@
picture: $(PICTURE)

# the same picture of the finished layout
$(ROUTED_PICTURE): $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=$(FINAL_STAGE) IMAGE=$(BUILD_DIR)/$(FINAL_STAGE)/layout.png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD_DIR)/$(FINAL_STAGE)/picture.log 2>&1
	convert $(BUILD_DIR)/$(FINAL_STAGE)/layout.png -resize 800x -colors 32 PNG8:$@
picture-routed: $(ROUTED_PICTURE)

# slew, lead and driver delay at each SRAM clock pin of the finished layout,
# one corner a session
SRAM_CLOCK_REPORT := $(BUILD_DIR)/$(FINAL_STAGE)/sram_clocks.txt
$(SRAM_CLOCK_REPORT): $(BUILD_DIR)/$(FINAL_STAGE)/$(DESIGN).odb flow/sram_clocks.tcl
	@for corner in SS TT FF; do \
	  CORNER=$$corner STAGE=$(FINAL_STAGE) $(call pnr_script,$(@D)/sram_clocks_$$corner.log,flow/sram_clocks.tcl) \
	    > /dev/null 2>&1 || { tail -5 $(@D)/sram_clocks_$$corner.log; exit 1; }; \
	done
	@grep -h -E '^(SS|TT|FF) ' $(foreach corner,SS TT FF,$(@D)/sram_clocks_$(corner).log) | tee $@
sram-clock-report: $(SRAM_CLOCK_REPORT)

# congestion of the placed design, from a global route that is thrown away
congestion: $(BUILD_DIR)/place/$(DESIGN).odb flow/congestion.tcl
	$(call pnr_stage,congestion)

# floorplan and scan targets of the placed design, both stages side by side
check: $(BUILD_DIR)/place/$(DESIGN).odb
	@$(MAKE) --no-print-directory -j 2 -O check-floorplan-stage check-place-stage
check-floorplan-stage check-place-stage: check-%-stage: $(BUILD_DIR)/place/$(DESIGN).odb scripts/check_floorplan.tcl \
  flow/config.tcl
	STAGE=$* openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

early: $(BUILD_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(SIGNOFF_LEVEL).toml --early $(BUILD_DIR)/place/$(DESIGN).def $(CI_EARLY_ARGS)

clean-layout:
	rm -rf $(addprefix $(BUILD_DIR)/,floorplan grid scan place congestion cts route eco finish start eco2 release11 eco3 \
	  release13 tie_eco final)

# The whole sign-off of a level: its layout built to GDS (for release 1.5,
# release 1.3's layout rebuilt and checked, and the ECO on it; releases 1.0
# to 1.2 are rebuilt and checked for release 1.2's power), the proofs that the level's file names in LEVEL_PREPARE, the project's
# own checks, which rewrite their rows in signoff/pending, the floorplan
# check's damaged copies of the final layout, the final netlist against the
# RTL, and the sign-off command on every check. 'make signoff' prepares every
# level side by side, each into its own log, and then runs the sign-off
# command on one level after the other, since it runs one at a time. It runs
# outside CI, and its failures are the next work.
SIGNOFF_ARGS ?= --record
LEVELS := willemite_cls willemite_cls_d6 willemite_cls_d6_1200

# A level's file names in LEVEL_PREPARE what its sign-off reads beyond the
# final layout, and the proofs of its ECO, and in LEVEL_AFTER_SIGNOFF the
# checks that read the sign-off run itself.
LEVEL_PREPARE ?=
LEVEL_AFTER_SIGNOFF ?=
PREPARED := $(BUILD_DIR)/checks/prepared

.PHONY: signoff level-prepare level-signoff $(addprefix prepare-,$(LEVELS))
signoff: $(TECH_LEF)
	@$(MAKE) --no-print-directory -k -j $(words $(LEVELS)) $(addprefix prepare-,$(LEVELS)) || true
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory level-signoff LEVEL=$$level || status=1; \
	done; exit $$status

$(addprefix prepare-,$(LEVELS)): prepare-%:
	@echo "preparing $*, log $(BUILD_ROOT)/prepare-$*.log"
	@$(MAKE) --no-print-directory level-prepare LEVEL=$* > $(BUILD_ROOT)/prepare-$*.log 2>&1 \
	  || { tail -20 $(BUILD_ROOT)/prepare-$*.log; exit 1; }
	@grep -E '^[a-z_]+  ' $(BUILD_ROOT)/prepare-$*.log || true

# The level's own steps run one after the other, since each may need what
# the one before made, even where make runs the levels side by side.
level-prepare:
	@rm -f $(PREPARED)
ifneq ($(FROZEN_START_CHECKED),)
	$(MAKE) --no-print-directory final-checksums LEVEL=$(FROZEN_START_LEVEL)
endif
	$(MAKE) --no-print-directory final-checksums
	@for target in $(LEVEL_PREPARE); do $(MAKE) --no-print-directory $$target || exit 1; done
	$(MAKE) --no-print-directory own-checks || true
	$(MAKE) --no-print-directory bad-floorplan
	$(MAKE) --no-print-directory bad-power_window
	$(MAKE) --no-print-directory final-equiv
	@mkdir -p $(dir $(PREPARED)) && touch $(PREPARED)

level-signoff:
	@[ -f $(PREPARED) ] || { echo "$(LEVEL) was not prepared, see $(BUILD_ROOT)/prepare-$(LEVEL).log"; exit 1; }
ifneq ($(FROZEN_START_LEVEL),)
	$(MAKE) --no-print-directory final LEVEL=$(FROZEN_START_LEVEL)
endif
	$(signoff_idle)
	@status=0; signoff run signoff/$(SIGNOFF_LEVEL).toml $(SIGNOFF_ARGS) || status=$$?; \
	for target in $(LEVEL_AFTER_SIGNOFF); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

-include scripts/ci.mk
-include tools/equiv.mk
-include tools/scope.mk

-include scripts/checks.mk
-include flow/views.mk
-include scripts/cell_kinds.mk
-include scripts/congestion.mk
-include scripts/sram_clocks.mk
-include scripts/sram_gating.mk
-include scripts/power.mk
-include scripts/power_window.mk
-include scripts/ir_map.mk
-include tools/scope13.mk
