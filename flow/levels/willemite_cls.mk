# Release 1.1: five dimensions, eleven SRAMs. Release 1.0's stages, its start
# checked by checksum, then the ECO stage.
LEVEL_FOLDER :=
DESIGN_JSON := design.json
export LEVEL_SETTINGS :=
FINAL_STAGE := eco2
VIEW_CELL := willemite_cls
PICTURE ?= doc/layout.png
ROUTED_PICTURE ?= doc/layout_routed.png
PIN_TABLE ?= doc/pin_table.rst

# release 1.1's final DEF and netlist, which every build of this level must
# give again
FINAL_DEF_SHA256 := ac1b90d34c7822319c8be824d10198782dcd7f93004b2baead3d526968460f7e
FINAL_NETLIST_SHA256 := f439c9457f514a8e6ee22ca3f8381bad20b8ff450a7750cd2695cb85f0672f8e
