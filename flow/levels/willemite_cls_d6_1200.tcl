# 1.2 GHz grade of the derivative: the derivative's settings, and those that
# differ at 833 ps

source flow/levels/willemite_cls_d6.tcl

# placement and repair at 833 ps
# The repairs go by the worst end, and at 833 ps that leaves ends within reach
# failing behind it (trial g0: 15 ends at the slow corner).
set close_reachable 1
set pin_reset_gates 1

# clock tree
# Built for 833 ps, the tree delays the whole core_clk tree by about 46 ps
# (trial g1: mean 334 ps at SS against the derivative's 273), which moves the
# chip's balance point and took removal at the port synchronizers below 0.
# Built without looking at the data paths, it keeps the derivative's depth and
# the repair after it ends as well (cts probe: +2.6 against +2.0 ps at SS).
set untimed_clock_tree 1

# The tree builder moved the extractor's clock gates about 90 um from their
# scan enable buffer, which sign-off read as a 357 ps edge on SE against the
# gate's 320 ps (trial g3). The enable tree's slews are repaired with the
# enable free before the tree is held.
set repair_scan_enable_slew 1

# floorplan check
# On the derivative's fixed core the starting netlist must fill 47.5% to 48.0%.
set start_utilization_range {0.475 0.480}
