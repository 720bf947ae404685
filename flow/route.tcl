# Routing on M1 to M7: global route with repair at both corners, then detailed route

source $::env(FLOW_DIR)/config.tcl
set timing_corners $corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/resets.tcl
read_db $::env(BUILD_DIR)/cts/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set stage_dir $::env(BUILD_DIR)/route
file mkdir $stage_dir

# global route
# A route with overflow stops here, before the long detailed route.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners global

# repair on the global routes
global_route -start_incremental
repair_scan_enable_slews
set reset_nets [held_nets]
set_dont_touch $reset_nets
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $reset_nets
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_corners repaired
report_clock_arrivals repaired
write_db $stage_dir/$design.global.odb

# Detailed routing waits for timing that is nearly met: no more failing
# setup ends at the slow corner than the limit. The ECO stage takes the few
# that are left on extracted wires.
with_output_to_variable failing {
  report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -scene [lindex [dict keys $corners] 0]
}
set count [regexp -all {VIOLATED} $failing]
puts "route: $count setup ends fail at the slow corner"
if {$count > $route_failing_limit} {
  error "route: $count failing setup ends, over the limit of $route_failing_limit; detailed routing not started"
}

# detailed route
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations after detailed routing"

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
