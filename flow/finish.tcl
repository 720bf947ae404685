# Finish: filler in every gap of the rows, final database, DEF and netlist,
# then timing on extracted wires

source $::env(FLOW_DIR)/config.tcl
set timing_corners $corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(BUILD_DIR)/eco/$design.odb
set stage_dir $::env(BUILD_DIR)/finish
file mkdir $stage_dir

# Plain fillers only: decap cells carry M1 that can come too near the
# routed wires.
filler_placement $filler_masters
global_connect
check_placement

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# timing on extracted wires, once the files are written
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corners extracted
report_port_groups extracted
report_reset_window extracted
report_clock_arrivals extracted
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scene [lindex [dict keys $corners] 0]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scene [lindex [dict keys $corners] end]
report_design_area
