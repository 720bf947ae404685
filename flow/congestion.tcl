# Congestion of the placed design, by a global route that is not kept

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/place/$design.odb
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $::env(BUILD_DIR)/congestion/congestion.rpt
