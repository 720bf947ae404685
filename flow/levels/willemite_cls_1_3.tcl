# Release 1.3: release 1.2's floorplan and pins, with the SRAMs clocked
# through gates of their own. The grid stage lays the M6 ties of release
# 1.0, half a pitch apart, and not the pairs that release 1.1's ECO put in.

# floorplan check
# On release 1.2's fixed core the starting netlist must fill 47.5% to 48.0%.
set start_utilization_range {0.475 0.480}

# clock tree
# Each SRAM's gate is hung on the tree through the buffer that release 1.2
# gave the SRAM, so the first choice of tree net counts the gate's delay as
# well (about 35 ps at SS into the macro pin).
set sram_clock_gates 1
set sram_buffer_delay 65.0

# The chip takes 1.3 in place of 1.2 without rebalancing its tree, so the
# core_clk root is trimmed to release 1.2's mean arrival at SS, as each stage
# read it in release 1.2's build: 345.9 ps in the tree stage of release 1.0,
# whose tree 1.2 keeps, and 329.2 ps in release 1.2's ECO stage on extracted
# wires.
set core_clock_tree_target 345.9
set core_clock_target 329.2

# The eleven gates' test inputs join the scan enable tree, and the first
# layout left 45 enable pins of the key issue registers at 417 ps against
# sign-off's 320 ps (run r13-signoff-b). The tree's slews are repaired with
# the enable free before it is held, as on the grade.
set repair_scan_enable_slew 1
