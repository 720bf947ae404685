# willemite_cls, functional mode (ps, fF)

# core_clk
# 1.1 GHz, or the 1.2 GHz grade's period where its flow and sign-off set
# CORE_PERIOD (833 ps)
set core_period 909
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axil_clk
# The chip divides axil_clk from core_clk and delivers it on its own port. Its
# rising edges coincide with every second core_clk rising edge, so the two are
# timed together and a path between them gets one core period.
create_clock -name axil_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set setup_margin 27
set hold_margin 8
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# between the clocks
# The chip may deliver the two clock ports up to 20 ps apart at edges that
# coincide. The tree cannot see that, and paths between the clocks carry it on
# top of the margin.
set port_skew 20
foreach {launch capture} {core_clk axil_clk axil_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {$setup_margin + $port_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {$hold_margin + $port_skew}]
}

# mode
# Functional operation holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The neighbouring blocks are not drawn yet. We take every input, the clocks
# too, as driven by a small LVT buffer (BUFx2) and every output as loading
# 4 fF, about a neighbour's input pin and 20 um of wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays and checks get 10%.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late -cell_check 1.10 $srams

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axil_reference [at_mean_arrival axil_clk]

# header stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_reference -max 360 $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_axis_tready]

# result port
set_input_delay {*}$core_reference -max 400 [get_ports result_ready]
set_input_delay {*}$core_reference -min 0 [get_ports result_ready]
set_output_delay {*}$core_reference -max 400 [get_ports {result_data* result_valid}]
set_output_delay {*}$core_reference -min 0 [get_ports {result_data* result_valid}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_reference -max 800 $axil_inputs
set_input_delay {*}$axil_reference -min 0 $axil_inputs
set_output_delay {*}$axil_reference -max 800 $axil_outputs
set_output_delay {*}$axil_reference -min 0 $axil_outputs

# resets
# The reset controller asserts and releases both resets between 100 and 200 ps
# after a rising axil_clk edge. Paths through the synchronizers' asynchronous
# clears are timed as well, so the assertion that cuts the ready outputs is
# checked. The 100 ps floor is the controller's own clock-to-output and wire,
# and it covers the removal check of the synchronizer flops.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay {*}$axil_reference -max 200 [get_ports {core_rst_n axil_rst_n}]
set_input_delay {*}$axil_reference -min 100 [get_ports {core_rst_n axil_rst_n}]

# Where the stream and result port gates also take core_rst_n's level
# (PIN_RESET_GATES, the 1.2 GHz grade), the pin closes those ports itself when
# the reset asserts, and the synchronizer's clear that follows meets a gate
# that is already closed. Only that assertion through the last stage's clear
# is left out of setup. The assertion through the gate, the release, removal,
# recovery and hold stay timed, and the window check proves on the layout's
# netlist that core_rst_n at 0 holds both ports at 0.
if {[info exists ::env(PIN_RESET_GATES)] && $::env(PIN_RESET_GATES)} {
  foreach {synchronizer port} {u_stream_port_reset s_axis_tready u_result_port_reset result_valid} {
    set_false_path -setup -fall_from [get_ports core_rst_n] \
      -through [get_pins -of_objects [get_cells $synchronizer.stage2_n*] -filter "direction == output"] \
      -to [get_ports $port]
  }
}

# scan ports
# They carry nothing in functional operation, and take the stream's figures so
# that every port stays constrained.
set_input_delay {*}$core_reference -max 360 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 450 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
