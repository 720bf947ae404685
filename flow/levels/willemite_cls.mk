# Release 1.3: five dimensions, eleven SRAMs, each clocked through a gate of
# its own, laid out afresh on release 1.2's outline, pins and grid, floorplan
# to finish
LEVEL_FOLDER := /r13
DESIGN_JSON := designs/willemite_cls_1_3.json
export LEVEL_SETTINGS := flow/levels/willemite_cls.tcl
FINAL_STAGE := finish
VIEW_CELL := willemite_cls
PICTURE ?= doc/layout.png
ROUTED_PICTURE ?= doc/layout_routed.png
PIN_TABLE ?= doc/pin_table.rst

# The port gates on the reset pin, as in release 1.2, and the one setup
# exception that goes with them
export PIN_RESET_GATES := 1
VIEW_ENV := PIN_RESET_GATES=1
LEVEL_OWN_CHECKS := reset_window sram_clock_gates sram_gating sram_gating_final
RESET_WINDOW_ARGS := --pin-gates

# The level's own proofs: 1.3's RTL against 1.2's description, the damaged
# copies that the SRAM clock checks must fail, and release 1.2's power in the
# window, which the power goal is set against
LEVEL_PREPARE := scope13 scope13-damaged bad-sram_clock_gates bad-sram_gating bad-sram_gating_final \
  bad-sram_gating_low power-release12

# The power by unit, with each SRAM at its own power and in the IR run, from
# the sign-off run's instance list, its damaged copy, and the drop maps
LEVEL_AFTER_SIGNOFF := power-units bad-power-units ir-maps
IR_MAP_TITLE := willemite_cls release 1.3, power window

# release 1.3's final DEF and netlist, which every build of this level must
# give again
FINAL_DEF_SHA256 := 296188fef500fdee1861e0929c6650d001d3377220a12a1af92ef7b97ec88bbe
FINAL_NETLIST_SHA256 := bcac172f8f12a0ddb5f91f32bcebd7cb425e4beba275deed8faf87239a71eadd

# Sign-off's frozen check starts from release 1.2's final layout, which the
# releases' own chain rebuilds and checks by checksum in every run.
FROZEN_START_LEVEL := willemite_cls_1_2
FROZEN_START_CHECKED := 1

# views compared with release 1.2's: pins equal, mean clock arrivals within
# 10 ps, and the arcs' changes listed by port group
COMPARE_BEFORE_DIR := $(BUILD_ROOT)/views
COMPARE_BEFORE_NAME := release-1.2
COMPARE_BEFORE_VIEWS := views-release12
COMPARE_AFTER_NAME := release-1.3
COMPARE_ARRIVAL_LIMIT := 10
