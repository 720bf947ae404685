# Layout settings of willemite_cls, by stage

set design willemite_cls
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tie_low_master TIELOx1_ASAP7_75t_R
set cell_vts {R L SL}
set library_vts {RVT LVT SLVT}
set sram_masters {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

# floorplan
# The outline is frozen at the RTL freeze. It was derived as (cell area +
# SRAM area) / utilization with the aspect ratio below, and the floorplan
# check holds the starting utilization to it.
set die_width 312.660
set die_height 156.330
set utilization 0.48
set start_utilization_range {0.47 0.49}
set aspect_ratio 2.0
set core_margin 0.54
set row_height 0.27
set site_width 0.054
set macro_halo 2.0
# Rows stop a little further above and below an SRAM, so that each band of
# SRAMs cuts as many VDD rails as VSS rails.
set macro_halo_y 2.2
set tap_distance 25
set channel_width 25.0
set pin_strip 14.04
set pin_length 0.256
set sram_count 11

# Pins after the 64 header bytes, west to east, by port name (a bus takes its
# bits in order). The floorplan places them so and the floorplan check holds
# them to it.
set pin_groups {
  s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready result_data result_valid result_ready
  s_axil_awaddr s_axil_awvalid s_axil_awready s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
  s_axil_bresp s_axil_bvalid s_axil_bready s_axil_araddr s_axil_arvalid s_axil_arready
  s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  core_clk axil_clk core_rst_n axil_rst_n scan_en test_mode scan_in scan_out
}

# Rows shorter than this beside a macro get no tap, so a gap between macros is
# either closed or at least this wide, and shorter row pieces are dropped.
set min_row_length 14.0

# grid, per rail
# M7 straps cover 8.5% of the width per rail and M5 straps 12%, which keeps M7
# under a quarter of its tracks. Each VDD strap centre sits on a track, and
# VSS follows half a pitch east or north. The first VDD strap and the last
# VSS strap stand about equally far from the core edges, so both rails have
# the same number of straps, and the SRAMs are placed so that each has the
# same number of each rail's straps over it. At these pitches a 33.25 um SRAM
# holds an even number of M5 and M7 straps at many places; at the old ones
# (4.992 and 6.016 um) M5 always gave one rail a strap more.
set rail_width 0.018
set m5_width 0.504
set m5_pitch 4.224
set m5_first 1.116
set m6_width 0.288
set m6_pitch 10.880
set m6_pair_tracks 0
set m6_tie_pairs 0
set m7_width 0.544
set m7_pitch 6.400
set m7_first 1.104
set strap_margin 0.05
set m67_cut_pitch 0.078
set wide_spacing 0.072

# Track grid, layer {x_offset x_pitch y_offset y_pitch}. M4 is shifted by the
# core margin so that its tracks meet the SRAM pins.
set tracks {
  M1 {0.009 0.036 0.009 0.036}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.024 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.016 0.064}
  M7 {0.016 0.064 0.016 0.064}
}
set m2_x_track {0.009 0.036}
set m2_y_offsets {0.045 0.081 0.117 0.153 0.189 0.225 0.270}
set m2_y_pitch 0.270

# placement and repair
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set scan_chains 8
set scan_band_height 10.0
set max_fanout 24
set keep_scan_enable_tree 0
set repair_scan_enable_slew 0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set gated_port_names {s_axis_tready result_valid s_axil_awready s_axil_wready s_axil_arready}

# clock tree, repaired at both corners
set corners {slow SS fast FF}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_sink_slew 60
set axil_clock_lead 10
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step 19.0
set sram_clock_lead 40
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_tap_reach 40.0
set sram_buffer_delay 30.0
set hold_margin 10
# A level whose SRAMs are clocked through gates of their own hangs the gates
# on the tree instead of the SRAMs. A level that names targets for the
# core_clk mean arrival has the tree's root trimmed to them, after the tree
# and on extracted wires.
set sram_clock_gates 0
set core_clock_tree_target {}
set core_clock_target {}
set core_clock_tolerance 3.0

# routing
set route_adjustment 0.25
set route_failing_limit 50
set route_time_limit 3600

# ECO
set eco_setup_margin 5
set eco_axil_clock_lead 16
set axil_clock_limit 18
set eco_sram_clock_tolerance 3
set port_buffer BUFx3_ASAP7_75t_SL
set reset_feed_ports {s_axis_tready result_valid}
set port_synchronizers {u_stream_port_reset u_result_port_reset}
set reset_feed_buffer BUFx12f_ASAP7_75t_SL
set reset_feed_inverter INVx3_ASAP7_75t_SL
# A level whose RTL closes the stream and result ports on core_rst_n itself
# gives each of them a last gate on the reset pin. The views of release 1.2
# take it from the environment, as the constraints do.
set pin_reset_gates 0
if {[info exists ::env(PIN_RESET_GATES)] && $::env(PIN_RESET_GATES)} {
  set pin_reset_gates 1
}
set pin_reset_gate AND2x2_ASAP7_75t_SL
set tie_high_master TIEHIx1_ASAP7_75t_R
set removal_delay_buffer BUFx2_ASAP7_75t_R
set removal_delay_limit 4
set clock_tree_options {}

# finish
# The filler placer matches the implant of the cells beside each gap, so every
# threshold needs fillers of its own, named exactly.
set filler_masters {}
foreach vt $cell_vts {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# A derived level's settings replace some of the values above.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
