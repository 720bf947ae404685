# Clock of each SRAM on the final layout at one corner: arrival, lead on the
# registers' mean, delay of the gate or buffer that drives the pin, and slew

source $::env(FLOW_DIR)/config.tcl
set corner $::env(CORNER)
set timing_corners [dict create $corner $corner]
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE)/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set mean [mean_arrival [register_clock_pins core_clk] $corner]
puts [format "%s core_clk registers: mean %.1f ps" $corner $mean]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrival [rise_arrival $pin $corner]
  set driver ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
  set delay [expr {$arrival - [rise_arrival [get_pins [$driver getName]/$input] $corner]}]
  puts [format "%s %-52s %-20s arrival %6.1f lead %5.1f driver delay %5.1f slew %5.1f ps" $corner \
    [string map {\\ {}} [$inst getName]] [[$driver getMaster] getName] $arrival [expr {$mean - $arrival}] $delay \
    [get_property $pin slew_max]]
}
