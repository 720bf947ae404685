# Release 1.5: a metal-only ECO on the routed layout of release 1.3, which
# lays release 1.2's paired M6 ties in place of release 1.0's. Release 1.3's
# layout is rebuilt by its own level, and its final DEF and netlist are
# checked by checksum before the ECO reads a copy of them.
LEVEL_FOLDER := /r15
DESIGN_JSON := designs/willemite_cls_1_3.json
export LEVEL_SETTINGS := flow/levels/willemite_cls.tcl
LEVEL_BASE_SETTINGS := flow/levels/willemite_cls_1_3.tcl
FINAL_STAGE := tie_eco
VIEW_CELL := willemite_cls
PICTURE ?= $(BUILD_DIR)/place/layout_picture.png
ROUTED_PICTURE ?= doc/layout_routed.png
PIN_TABLE ?= doc/pin_table.rst

# The netlist is release 1.3's synthesis, and the scan chains are those that
# its placement stitched. The level's own floorplan and grid stages give the
# ECO its ties, and its placement is what a new layout of the level would
# start from.
SYNTH_DIR := $(BUILD_ROOT)/r13/synth
SCAN_REPORT := $(BUILD_ROOT)/r13/place/scan_chains.txt

# release 1.3's final layout, the ECO's start
RELEASE13_FINAL := $(BUILD_ROOT)/r13/final/willemite_cls
RELEASE13_DEF_SHA256 := 296188fef500fdee1861e0929c6650d001d3377220a12a1af92ef7b97ec88bbe
RELEASE13_NETLIST_SHA256 := bcac172f8f12a0ddb5f91f32bcebd7cb425e4beba275deed8faf87239a71eadd

# release 1.5's final DEF and netlist, which every build of this level must
# give again
FINAL_DEF_SHA256 := 5952870c77fd2e48d78ccea62dc39864886008772fc859db23e1dbeef4b9666f
FINAL_NETLIST_SHA256 := 34e919a578a3027aaad7dc2274a3f3146a6c5b75dd431066445fc1fad51b8405

# The port gates on the reset pin, as in release 1.2, and the one setup
# exception that goes with them
export PIN_RESET_GATES := 1
VIEW_ENV := PIN_RESET_GATES=1
LEVEL_OWN_CHECKS := reset_window sram_clock_gates sram_gating sram_gating_final
RESET_WINDOW_ARGS := --pin-gates
FINAL_LOG = $(BUILD_DIR)/tie_eco/timing_func.log

# The level's own proofs: 1.3's RTL against 1.2's description, the damaged
# copies that the SRAM clock checks must fail, and release 1.2's power in the
# window, which the power goal is set against
LEVEL_PREPARE := scope13 scope13-damaged bad-sram_clock_gates bad-sram_gating bad-sram_gating_final \
  bad-sram_gating_low power-release12

# The power by unit, with each SRAM at its own power and in the IR run, from
# the sign-off run's instance list, its damaged copy, and the drop maps
LEVEL_AFTER_SIGNOFF := power-units bad-power-units ir-maps
IR_MAP_TITLE := willemite_cls release 1.5, power window

# Sign-off's frozen check starts from the checked copy of release 1.3's final
# layout, and the level's preparation rebuilds release 1.3 and checks its
# checksums first.
FROZEN_START_LEVEL := willemite_cls_1_3
FROZEN_START_CHECKED := 1

# views compared with release 1.3's: pins equal, mean clock arrivals within
# 10 ps, and the arcs' changes listed by port group
COMPARE_BEFORE_DIR := $(BUILD_ROOT)/r13/views
COMPARE_BEFORE_NAME := release-1.3
COMPARE_BEFORE_VIEWS := views-release13
COMPARE_AFTER_NAME := release-1.5
COMPARE_ARRIVAL_LIMIT := 10

# Each clock's mean arrival within 10 ps of release 1.0's, whose arrivals the
# chip's tree is balanced to, in views of release 1.0 made in the same run
FIRST_RELEASE_DIR := $(BUILD_ROOT)/views-1.0
FIRST_RELEASE_NAME := release-1.0
FIRST_RELEASE_VIEWS := views-release10
