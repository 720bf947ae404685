# Placed cells of the final layout by kind, against the synthesized netlist.
# The table goes to the terminal and to the level's checks folder.
CELL_KINDS_DEF := $(BUILD_DIR)/final/$(DESIGN).def
CELL_KINDS_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v

# Both inputs are build products, so after an RTL edit make would rebuild
# the layout before counting. To count an existing build as it stands, name
# them with -o (make -o DEF -o NETLIST cell-kinds LEVEL=...).
.PHONY: cell-kinds
cell-kinds: $(CELL_KINDS_DEF) $(CELL_KINDS_NETLIST) scripts/cell_kinds.py scripts/netlist.py
	@mkdir -p $(BUILD_DIR)/checks
	python3 scripts/cell_kinds.py $(CELL_KINDS_DEF) $(CELL_KINDS_NETLIST) --level $(LEVEL) \
	  --table $(BUILD_DIR)/checks/cell_kinds.txt
