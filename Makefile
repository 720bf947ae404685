# willemite_cls: synthesis, layout and sign-off

DESIGN := willemite_cls
DIMENSIONS ?= 5
THREADS ?= 8

export FLOW_DIR := flow
export BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF ?= $(BUILD_DIR)/platform/asap7_tech_7m.lef
export NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
export SDC ?= constraints/func.sdc

PICTURE ?= doc/layout.png

FLOW_COMMON := flow/config.tcl flow/load.tcl flow/rc.tcl

-include tools/tools.mk
include tools/pnr.mk

.PHONY: all layout floorplan grid scan place picture congestion check early clean-layout

all: layout
layout: place picture check

# Each stage reads the database of the one before and writes its own with a
# DEF beside it, so make restarts from the stage whose inputs changed.
# Clock tree, routing, fill and GDS follow place the same way.

$(BUILD_DIR)/floorplan/$(DESIGN).odb: $(NETLIST) $(TECH_LEF) flow/floorplan.tcl $(FLOW_COMMON)
	$(call pnr_stage,floorplan)
floorplan: $(BUILD_DIR)/floorplan/$(DESIGN).odb

$(BUILD_DIR)/grid/$(DESIGN).odb: $(BUILD_DIR)/floorplan/$(DESIGN).odb flow/grid.tcl $(FLOW_COMMON)
	$(call pnr_stage,grid)
grid: $(BUILD_DIR)/grid/$(DESIGN).odb

$(BUILD_DIR)/scan/$(DESIGN).odb: $(BUILD_DIR)/grid/$(DESIGN).odb flow/scan.tcl $(FLOW_COMMON)
	$(call pnr_stage,scan)
scan: $(BUILD_DIR)/scan/$(DESIGN).odb

$(BUILD_DIR)/place/$(DESIGN).odb: $(BUILD_DIR)/scan/$(DESIGN).odb $(SDC) flow/place.tcl flow/scan_chains.tcl $(FLOW_COMMON)
	$(call pnr_stage,place)
place: $(BUILD_DIR)/place/$(DESIGN).odb

# Layout picture, drawn by OpenROAD from the DEF. Cells under a pixel are not
# drawn, so the picture is taken at 0.1 um a pixel and scaled down, to 800
# pixels and a small palette.
$(PICTURE): $(BUILD_DIR)/place/$(DESIGN).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE=place IMAGE=$(BUILD_DIR)/place/layout.png \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1
	convert $(BUILD_DIR)/place/layout.png -resize 800x -colors 32 PNG8:$@
picture: $(PICTURE)

# congestion of the placed design, from a global route that is thrown away
congestion: $(BUILD_DIR)/place/$(DESIGN).odb flow/congestion.tcl
	$(call pnr_stage,congestion)

# floorplan and scan targets of the placed design
check: $(BUILD_DIR)/place/$(DESIGN).odb scripts/check_floorplan.tcl flow/config.tcl
	STAGE=floorplan openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
	STAGE=place openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

early: $(BUILD_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place/$(DESIGN).def

clean-layout:
	rm -rf $(addprefix $(BUILD_DIR)/,floorplan grid scan place congestion)
