# Placement: global placement, scan stitching, repair at the slow corner, legal rows

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/scan/$design.odb

# The flow stops on a constraint that matches nothing or an endpoint that no
# constraint times.
with_output_to_variable messages {read_sdc $::env(SDC)}
puts -nonewline $messages
if {[regexp {not found} $messages]} {
  error "place: a constraint matches nothing"
}
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "place: endpoints without constraints"
}
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(BUILD_DIR)/place

global_placement -timing_driven -density $place_density

source $::env(FLOW_DIR)/scan_chains.tcl

# scan enable tree, grown by the fanout repair below from one root buffer
set block [ord::get_db_block]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_root -net_name scan_en_tree

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# scan enable tree as built, of buffers and inverter pairs
proc buffer_tree {net depth} {
  set buffers 0
  set widest [llength [$net getITerms]]
  set deepest $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lassign [buffer_tree [[lindex $outputs 0] getNet] [expr {$depth + 1}]] below wide deep
      incr buffers [expr {$below + 1}]
      set widest [expr {max($widest, $wide)}]
      set deepest [expr {max($deepest, $deep)}]
    }
  }
  list $buffers $widest $deepest
}
lassign [buffer_tree [$block findNet scan_en] 0] buffers widest deepest
puts "scan: scan_en tree of $buffers buffers in $deepest levels, at most [expr {$widest - 1}] loads a buffer"

# threshold voltage shares of the standard cells
set census {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr census $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $census]]
puts [format "cells: %d, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $census R] / $cells}] [expr {100.0 * [dict get $census L] / $cells}] \
  [expr {100.0 * [dict get $census SL] / $cells}]]

write_db $::env(BUILD_DIR)/place/$design.odb
write_def $::env(BUILD_DIR)/place/$design.def

estimate_parasitics -placement
report_design_area
report_cell_usage
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
