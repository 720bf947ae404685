# Six-dimension derivative: twelve SRAMs on its own outline, floorplan to
# finish with the paired M6 ties drawn in the grid stage
LEVEL_FOLDER := /d6
DESIGN_JSON := designs/willemite_cls_d6.json
export LEVEL_SETTINGS := flow/levels/willemite_cls_d6.tcl
FINAL_STAGE := finish
VIEW_CELL := willemite_cls_d6
PICTURE ?= doc/layout_d6.png
ROUTED_PICTURE ?= doc/layout_d6_routed.png
PIN_TABLE ?= doc/pin_table_d6.rst

# own checks beyond the released level's, and the prefix of their rows in
# signoff/pending
LEVEL_OWN_CHECKS := reset_window
OWN_ROW_PREFIX := d6-

# release 2.0's final DEF and netlist, which every build of this level must
# give again
FINAL_DEF_SHA256 := 00ad87f048d485a6c25e890ad8c26760ee9c2f225b59d39bf3596a02e57f85b3
FINAL_NETLIST_SHA256 := c234a10104691d481402e063da8e0fe5ba2aec05fcaad7825182119eed9f918a

# After the sign-off run: each SRAM at 3 mW or more in the IR run, from the
# run's instance list, and the drop maps
LEVEL_AFTER_SIGNOFF := power-units bad-power-units ir-maps
IR_MAP_TITLE := willemite_cls_d6 release 2.0, power window
