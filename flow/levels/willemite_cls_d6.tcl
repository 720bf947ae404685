# Six-dimension derivative: the settings that differ from release 1.1's

# floorplan
# 605 rows by 6,070 sites, the smallest 2:1 core with whole rows that holds
# the synthesized netlist at six dimensions at 48%
set die_width 328.860
set die_height 164.430
set sram_count 12

# The core reset and clock enter beside the stream sideband. The reset's
# assertion reaches s_axis_tready and result_valid through the port
# synchronizers under these pins, and the core clock's root then stands near
# the middle of the die. The AXI4-Lite clock and reset enter at the east end
# beside their logic, with the test pins after them.
set pin_groups {
  s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready core_rst_n core_clk
  result_data result_valid result_ready
  s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
  s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_arready
  s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  axil_rst_n axil_clk scan_en test_mode scan_in scan_out
}

# grid
# The first VDD strap and the last VSS strap stand about equally far from the
# core edges, so that both rails have 77 M5 and 51 M7 straps.
set m5_first 3.324
set m7_first 2.832
# Each VSS tie runs nine M6 tracks (0.576 um) north of its VDD tie, as in
# release 1.1. Sixteen pairs at 167 tracks put the outermost ties about a
# micrometre from the north and south edges, where M7 is fed.
set m6_pair_tracks 9
set m6_tie_pairs 16
set m6_pitch 10.688

# placement and repair
# The timing repairs after placement merged scan enable buffers to 50 loads
# (build of the first floorplan), so the tree is held through them.
set keep_scan_enable_tree 1
