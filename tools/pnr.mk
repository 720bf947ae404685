# Place and route runs in laypnr, which takes OpenROAD's Tcl.

PNR ?= laypnr
export PNR_SETTINGS ?= tools/pnr_settings.tcl
export VIEW_SEPARATE_INPUTS ?= tools/separate_inputs.tcl

# $(call pnr_stage,STAGE): run flow/STAGE.tcl into build/STAGE/
define pnr_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	$(PNR) -no_init -no_splash -threads $(THREADS) -exit \
	  -log $(BUILD_DIR)/$(1)/$(1).log flow/$(1).tcl
endef

# $(call pnr_script,LOG,SCRIPT): a flow script outside the stage folders
pnr_script = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(1) $(2)
