# Releases 1.0 to 1.2 of willemite_cls: five dimensions, eleven SRAMs.
# Release 1.0's stages, its start checked by checksum, release 1.1's ECO
# stage and its result checked by checksum, then the functional ECO of
# release 1.2. Release 1.3 starts from 1.2's final layout, so every run of
# willemite_cls rebuilds this chain, and its sign-off configuration is
# willemite_cls's.
LEVEL_FOLDER :=
SIGNOFF_LEVEL := willemite_cls
DESIGN_JSON := design.json
export LEVEL_SETTINGS :=
FINAL_STAGE := eco3
VIEW_CELL := willemite_cls
PICTURE ?= doc/layout.png
ROUTED_PICTURE ?= doc/layout_routed.png
PIN_TABLE ?= doc/pin_table.rst

# Synthesis and the stages of releases 1.0 and 1.1 read design.json. The
# proofs, benches and views of release 1.2 read its own description, which
# sets the port gates on the reset pin.
CHECK_DESIGN_JSON := designs/willemite_cls_1_2.json
VIEW_ENV := PIN_RESET_GATES=1

# release 1.1's final DEF and netlist, which every build of this level must
# give again before release 1.2's ECO reads its database
RELEASE11_DEF_SHA256 := ac1b90d34c7822319c8be824d10198782dcd7f93004b2baead3d526968460f7e
RELEASE11_NETLIST_SHA256 := f439c9457f514a8e6ee22ca3f8381bad20b8ff450a7750cd2695cb85f0672f8e

# release 1.2's final DEF and netlist, which every build of this level must
# give again
FINAL_DEF_SHA256 := e8789f883a397136b5bb8570b0d0eafd78abe1c87f0e08d260fdf2590f1aebff
FINAL_NETLIST_SHA256 := 0da875cdb4d3769ee68028b1b4a999f00b231ca292aea8cc3d3f945973476c8d

# the window check also holds the proof behind the setup exception of the
# pin reset gates
LEVEL_OWN_CHECKS := reset_window
RESET_WINDOW_ARGS := --pin-gates

# CI's early sign-off runs on release 1.0's placement, which has no port
# gates, so the exception through the synchronizers' clears stays out.
CI_EARLY_ARGS := -D pin_reset_gates=0

# Sign-off reads the patched synthesized netlist. The ECO's own proofs: the
# final netlist against release 1.1's with core_rst_n high, and its damaged
# copy; what a synthesis with the define changes; and the damaged copy of
# the final netlist's paired job, which final-equiv runs afterwards.
LEVEL_PREPARE := eco-synth scope-equiv scope-equiv-damaged define-changes final-equiv-damaged

# views compared with release 1.1's, under the clock rule
COMPARE_BEFORE_DIR = $(RELEASE11_VIEWS_DIR)
COMPARE_BEFORE_NAME := release-1.1
COMPARE_BEFORE_VIEWS := views-release11
COMPARE_AFTER_NAME := release-1.2
COMPARE_CLOCK_RULE := 1

# The final netlist is proved equal to the RTL with the define through a
# synthesis of that RTL (tools/equiv.mk).
RELEASE_SYNTH_DIR = $(BUILD_DIR)/synth_define

# Release 1.2's power window, which release 1.3's power goal is set against
WINDOW_CONFIG := signoff/willemite_cls_1_2.toml
