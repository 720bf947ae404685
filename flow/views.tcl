# Hand-off views of the finished block at one corner (VIEW_CORNER)

source $::env(FLOW_DIR)/config.tcl
set timing_corners [dict create]
foreach corner $::env(VIEW_CORNER) {
  dict set timing_corners $corner $corner
}
source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/finish/$design.odb
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# abstract
# Every layer that the block uses is closed over the whole die, so the top
# reaches the block at its pins alone. The writer closes the threshold
# implants as well, and only M1 to M7 are kept.
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
  set lef_file $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set routing_layers {M1 M2 M3 M4 M5 M6 M7}
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line - layer]} {
      set keep [expr {$layer in $routing_layers}]
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  exit
}

# functional constraints as numbers
# The port budgets name the register clock pin nearest the mean arrival at
# every loaded corner, so the top can read them without the helper that
# chose the pin.
if {[info exists ::env(VIEW_CONSTRAINTS)] && $::env(VIEW_CONSTRAINTS)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  write_sdc -no_timestamp $views_dir/$design.sdc
  exit
}

# extracted wires
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $views_dir/${design}_$corner.spef

# timing view
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min
