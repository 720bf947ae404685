# Release 1.5: release 1.3's settings, with the grid stage laying release
# 1.2's paired M6 ties

source flow/levels/willemite_cls_1_3.tcl

# grid
# Each VSS tie runs nine M6 tracks (0.576 um) north of its VDD tie, and 15
# pairs at the 10.88 um pitch put the outermost ties about 2 um from the
# north and south edges, where M7 is fed.
set m6_pair_tracks 9
set m6_tie_pairs 15

# tie ECO
# The registers' mean core_clk arrival and the SRAM leads go back to release
# 1.3's, as the ECO's own timing reads release 1.3's final layout: a mean of
# 330.2 ps at SS, and leads of 37.6 to 41.5 ps.
set tie_eco_clock_target 330.2
set tie_eco_clock_tolerance 1.0
set tie_eco_sram_lead_tolerance 1.5
