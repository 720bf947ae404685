# The derivative's 1.2 GHz grade: the derivative's outline, pins and grid,
# laid out afresh at 833 ps, floorplan to finish
LEVEL_FOLDER := /d6_1200
DESIGN_JSON := designs/willemite_cls_d6_1200.json
export LEVEL_SETTINGS := flow/levels/willemite_cls_d6_1200.tcl
LEVEL_BASE_SETTINGS := flow/levels/willemite_cls_d6.tcl
FINAL_STAGE := finish
VIEW_CELL := willemite_cls_d6_1200
PICTURE ?= doc/layout_d6_1200.png
ROUTED_PICTURE ?= doc/layout_d6_1200_routed.png
PIN_TABLE ?= doc/pin_table_d6_1200.rst

# Layout and sign-off time the core clock at 833 ps. Synthesis keeps the
# derivative's 909 ps, so that the starting netlist is the derivative's.
export CORE_PERIOD := 833
export PIN_RESET_GATES := 1

LEVEL_OWN_CHECKS := reset_window
OWN_ROW_PREFIX := d6_1200-

# sign-off's frozen check starts from the derivative's final layout
FROZEN_START_LEVEL := willemite_cls_d6

# the window check also holds the proof behind the setup exception of the
# pin reset gates
RESET_WINDOW_ARGS := --pin-gates

# views compared with the derivative's
COMPARE_BEFORE_DIR := $(BUILD_ROOT)/d6/views
COMPARE_BEFORE_CELL := willemite_cls_d6
COMPARE_BEFORE_NAME := d6
COMPARE_AFTER_NAME := d6_1200

# release 2.1's final DEF and netlist, which every build of this level must
# give again
FINAL_DEF_SHA256 := 1d23f102368a9c256e3216b5fa318b741ac578de433cca75ac23a9309cab5c8c
FINAL_NETLIST_SHA256 := 2254b8870c75d5c462a315402063d970b4cb260ca5c96ad0e2b97eab24e888ee

# After the sign-off run: each SRAM at 3 mW or more in the IR run, from the
# run's instance list, and the drop maps
LEVEL_AFTER_SIGNOFF := power-units bad-power-units ir-maps
IR_MAP_TITLE := willemite_cls_d6_1200 release 2.1, power window
