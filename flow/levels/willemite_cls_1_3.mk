# Release 1.3 of willemite_cls: five dimensions, eleven SRAMs, each clocked
# through a gate of its own, laid out afresh on release 1.2's outline, pins
# and grid, floorplan to finish. Release 1.5 starts from its final layout, so
# every run of willemite_cls rebuilds it and checks its checksums.
LEVEL_FOLDER := /r13
SIGNOFF_LEVEL := willemite_cls
DESIGN_JSON := designs/willemite_cls_1_3.json
export LEVEL_SETTINGS := flow/levels/willemite_cls_1_3.tcl
FINAL_STAGE := finish
VIEW_CELL := willemite_cls
PICTURE ?= doc/layout.png
ROUTED_PICTURE ?= $(BUILD_ROOT)/r13/layout_routed.png
PIN_TABLE ?= doc/pin_table.rst

# the port gates on the reset pin, as in release 1.2
export PIN_RESET_GATES := 1
VIEW_ENV := PIN_RESET_GATES=1

# release 1.3's final DEF and netlist, which every build of this level must
# give again
FINAL_DEF_SHA256 := 296188fef500fdee1861e0929c6650d001d3377220a12a1af92ef7b97ec88bbe
FINAL_NETLIST_SHA256 := bcac172f8f12a0ddb5f91f32bcebd7cb425e4beba275deed8faf87239a71eadd
