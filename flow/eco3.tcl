# Release 1.2 on the routed layout of release 1.1: port gates on the reset pin
# and the axil_clk lead, routed incrementally. With ECO_NETLIST set, the same
# patch is made to release 1.0's synthesized netlist instead.

source $::env(FLOW_DIR)/config.tcl
set timing_corners $corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/resets.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/pin_gates.tcl
set eco_pin_reset_gate AND2x2_ASAP7_75t_SL

# The stream and result ports each get an AND with the reset as their last
# gate, ahead of the port's output buffer where the layout has one. The
# inverters that fed the cone's tied bypass inputs are left without loads,
# and they are removed.
proc patch_port_gates {reset_net gate_reset_net} {
  set block [ord::get_db_block]
  set removed {}
  foreach port_name $::reset_feed_ports {
    set gated_net [[$block findBTerm $port_name] getNet]
    set driver [driver_of $gated_net]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set gated_net [[$driver findITerm A] getNet]
    }
    lassign [add_pin_reset_gate $port_name $gated_net $reset_net $gate_reset_net $::eco_pin_reset_gate] gate released
    foreach net [lsort -unique $released] {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] || [llength [$net getBTerms]]} continue
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} continue
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "eco3: [llength $removed] cells without loads removed: [join $removed {, }]"
  return $removed
}

if {[info exists ::env(ECO_NETLIST)]} {
  read_verilog $::env(ECO_NETLIST)
  link_design $design
  set block [ord::get_db_block]
  set reset_net [[$block findBTerm core_rst_n] getNet]
  patch_port_gates $reset_net $reset_net
  write_verilog $::env(ECO_NETLIST_OUT)
  exit
}

# Release 1.1 is timed as released, without the setup exception of the port
# gates, which the constraints take once the gates are in.
read_db $::env(BUILD_DIR)/eco2/$design.odb
set ::clock_tree_built 1
set ::env(PIN_RESET_GATES) 0
set pin_reset_gates 0
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set stage_dir $::env(BUILD_DIR)/eco3
file mkdir $stage_dir

set block [ord::get_db_block]
set extraction_rules $platform/rcx_patterns.rules

remove_fillers
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners release-1.1
report_reset_window release-1.1
report_clock_arrivals release-1.1

# axil_clk lead
# Release 1.1's rerouting left axil_clk 20.1 ps ahead of the mean core_clk
# arrival at the slow corner in sign-off's reading (19.6 ps here), against the
# 20 ps to which the trees are balanced. The delay chain at the root of the
# axil_clk tree gives back its SLVT buffers to LVT one at a time, each a few
# ps later, until the lead is below the target.
set slow [lindex [dict keys $corners] 0]
set fast [lindex [dict keys $corners] end]
set eco_axil_lead_target 18.0
set core_pins [register_clock_pins core_clk]
set axil_pins [register_clock_pins axil_clk]
proc axil_leads {} {
  lmap corner [list $::slow $::fast] {
    expr {[mean_arrival $::core_pins $corner] - [mean_arrival $::axil_pins $corner]}
  }
}

set chain {}
set net [[$block findBTerm axil_clk] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match axil_clk_delay* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
lassign [axil_leads] slow_lead fast_lead
puts [format "axil_clk: %d delay buffers, %.1f ps ahead of core_clk at %s and %.1f at %s" \
  [llength $chain] $slow_lead $slow $fast_lead $fast]
foreach buffer $chain {
  if {$slow_lead <= $eco_axil_lead_target} break
  set master [[$buffer getMaster] getName]
  if {![string match *_SL $master]} continue
  set slower [regsub {_SL$} $master _L]
  replace_cell [$buffer getName] $slower
  lassign [axil_leads] new_slow new_fast
  puts [format "axil_clk: %s %s to %s, lead %.1f to %.1f ps at %s and %.1f to %.1f at %s" [$buffer getName] \
    $master $slower $slow_lead $new_slow $slow $fast_lead $new_fast $fast]
  lassign [list $new_slow $new_fast] slow_lead fast_lead
}

# The swapped buffers keep their footprint, pins and wires.
set cells_before [cell_states]
set pins_before [signal_net_pins]

# port gates
# Their reset input joins the synchronizers' clear net, which the reset
# feed buffer drives from the reset pin, so the assertion reaches each port
# through the feed, the new gate and the port's buffer.
global_route -start_incremental
set reset_net [[$block findBTerm core_rst_n] getNet]
set clear_pin [lindex [get_pins u_stream_port_reset.stage2_n*/RESETN] 0]
set feed_net [$block findNet [get_full_name [get_nets -of_objects $clear_pin]]]
patch_port_gates $reset_net $feed_net
global_connect
set ::env(PIN_RESET_GATES) 1
set pin_reset_gates 1
read_sdc $::env(SDC)

# Only the new cells move.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed_cells $inst
  }
}
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus PLACED
}
check_placement

lassign [unroute_changed $cells_before $pins_before] changed rerouted
puts "eco3: $changed cells new, resized or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco3: $violations violations after detailed routing"

# fill and files
filler_placement $filler_masters
global_connect
check_placement

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners eco3
report_port_groups eco3
report_reset_window eco3
report_clock_arrivals eco3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scene $slow
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scene $fast
report_checks -path_delay max -through [get_pins reset_gate_*/B] -format full_clock_expanded -scene $slow
report_design_area
