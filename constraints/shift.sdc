# willemite_cls, scan shift (ps, fF)

# clocks
# The tester runs both clock ports at 100 MHz, with rising edges together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set setup_margin 27
set hold_margin 8
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]

# between the clocks
# The two clock ports may arrive up to 20 ps apart, which the tree cannot see,
# and paths between the clocks carry that on top of the margin.
set port_skew 20
foreach {launch capture} {core_clk axil_clk axil_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {$setup_margin + $port_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {$hold_margin + $port_skew}]
}

# mode
# Shift selects the scan inputs of every flop, opens every clock gate and
# drives the resets from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# The same small LVT driver and 4 fF load as in functional operation.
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

# Port budgets count from the mean clock arrival at the registers. The tester
# drives every input and samples every output within a quarter of the shift
# period.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axil_reference [at_mean_arrival axil_clk]
set tester_budget 2500

# scan chains
set_input_delay {*}$core_reference -max $tester_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $tester_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# core_clk ports
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid result_ready}]
set core_outputs [get_ports {s_axis_tready result_data* result_valid}]
set_input_delay {*}$core_reference -max $tester_budget $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $tester_budget $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
                             s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axil_reference -max $tester_budget $axil_inputs
set_input_delay {*}$axil_reference -min 0 $axil_inputs
set_output_delay {*}$axil_reference -max $tester_budget $axil_outputs
set_output_delay {*}$axil_reference -min 0 $axil_outputs

# resets
# The tester moves the resets 100 ps or more after a clock edge, as the reset
# controller does in functional operation, which covers the removal check of
# the synchronizer flops.
set_input_delay {*}$axil_reference -max $tester_budget [get_ports {core_rst_n axil_rst_n}]
set_input_delay {*}$axil_reference -min 100 [get_ports {core_rst_n axil_rst_n}]
