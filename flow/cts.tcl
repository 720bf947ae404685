# Clock trees, SRAM clocks ahead of the registers, repair at both corners

source $::env(FLOW_DIR)/config.tcl
set timing_corners $corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/resets.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
read_db $::env(BUILD_DIR)/place/$design.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
file mkdir $::env(BUILD_DIR)/cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the registers. They are hung
# on the built tree instead, ahead of the registers, for the hold that their
# inputs need. Where an SRAM has a clock gate of its own, the gate's clock pin
# comes off the tree and the gate stays on the SRAM's pin, moved beside it on
# the channel side.
proc sram_clock_gate {sram} {
  foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "cts: [$sram getName] has no clock gate on its clock pin"
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {$sram_clock_gates} {
      set gate [sram_clock_gate $inst]
      set clock_pin [$gate findITerm CLK]
      set pin_box [[$inst findITerm clk] getBBox]
      set side [expr {[$pin_box xMin] < [[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2 ? -1 : 1}]
      set gap [expr {round(1.0 * $dbu)}]
      set x [expr {$side < 0 ? [$pin_box xMin] - $gap - [[$gate getMaster] getWidth] : [$pin_box xMax] + $gap}]
      $gate setLocation $x [$pin_box yMin]
    } else {
      set clock_pin [$inst findITerm clk]
    }
    lappend srams [list $inst [$clock_pin getNet] $clock_pin]
    $clock_pin disconnect
  }
}

# Copies of the clock gates sit nearer their registers and later in the
# tree, which leaves their enables more of the cycle.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -clone_clock_gates {*}$clock_tree_options
estimate_parasitics -placement
report_clock_arrivals tree

# A clock of ten registers or fewer may be left without a tree, which
# sign-off fails, so such a port gets one buffer.
foreach clock {core_clk axil_clk} {
  set net [[$block findBTerm $clock] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
  if {[llength $sinks]} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${clock}_root -net_name ${clock}_root
  }
}

# core_clk root to the level's target
proc estimate_parasitics_now {} {
  estimate_parasitics -placement
}
if {$core_clock_tree_target ne ""} {
  trim_core_clock $core_clock_tree_target $core_clock_tolerance $clock_delay_step
}

# axil_clk to the core_clk insertion
# The axil tree is small and ends far earlier than the core tree, so a chain
# of delay buffers goes on its port net, the first one measured and the rest
# counted from it. The chain stops a little ahead of core_clk, because the
# reset assertion paths start at axil_clk and end at the core_clk ports, and
# the derates on both trees already cost them about 35 ps.
set slow [lindex [dict keys $corners] 0]
set core_pins [register_clock_pins core_clk]
set axil_pins [register_clock_pins axil_clk]
set core_mean [mean_arrival $core_pins $slow]
set gap [expr {$core_mean - [mean_arrival $axil_pins $slow]}]
set added 0
set step_delay $clock_delay_step
while {$gap > $axil_clock_lead + $step_delay / 2 && $added < 32} {
  set root [[[$block findBTerm axil_clk] getNet] getName]
  if {$added == 0} {
    set count 1
  } else {
    set count [expr {max(1, round(($gap - $axil_clock_lead) / $step_delay))}]
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net $root -buffer_cell $clock_delay_buffer -buffer_name axil_clk_delay -net_name axil_clk_delay
  }
  estimate_parasitics -placement
  set before $gap
  set gap [expr {$core_mean - [mean_arrival $axil_pins $slow]}]
  set step_delay [expr {($before - $gap) / $count}]
  incr added $count
  puts [format "axil_clk: %d delay buffers, %.1f ps ahead of core_clk" $added $gap]
}

# SRAM clocks
# Each SRAM gets a buffer of its own, set beside the driver of an ungated
# core_clk tree net near the SRAM, so that the registers on that net see only
# one more input. The net is the latest one that still brings the SRAM ahead
# of the target, a lead before the registers' mean, and delay buffers make up
# the rest. A wire to the SRAM is taken at 0.15 ps a micron.
proc clock_source {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc microns_between {x0 y0 x1 y1} {
  expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::dbu)}
}

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [clock_source $net] ne "core_clk"} continue
  lappend taps [list $net [rise_arrival [get_pins [$inst getName]/Y] $slow] {*}[$inst getLocation]]
}
puts "SRAM clocks: [llength $taps] ungated core_clk tree nets"

# Latest tree net within reach of the SRAM whose driver's arrival, with the
# buffer's own delay and the wire to the SRAM, stays ahead of the target.
# Where every net in reach is too late, as for a lone SRAM far from the
# upper levels of the tree, the reach doubles up to four times its size.
proc latest_tap {target own_delay x y} {
  set earliest ""
  for {set reach $::sram_tap_reach} {$reach <= 4 * $::sram_tap_reach} {set reach [expr {2 * $reach}]} {
    set best ""
    foreach tap $::taps {
      lassign $tap net arrival tap_x tap_y
      set distance [microns_between $x $y $tap_x $tap_y]
      if {$distance > $reach} continue
      set at_sram [expr {$arrival + $own_delay + 0.15 * $distance}]
      set entry [list $at_sram $net $distance $tap_x $tap_y]
      if {$at_sram <= $target && ($best eq "" || $at_sram > [lindex $best 0])} {
        set best $entry
      }
      if {$earliest eq "" || $at_sram < [lindex $earliest 0]} {
        set earliest $entry
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 end]
    }
  }
  if {$earliest eq ""} {
    error "cts: no core_clk tree net within [expr {4 * $::sram_tap_reach}] um of an SRAM clock pin"
  }
  lrange $earliest 1 end
}

proc sram_clock_miss {sram buffer target} {
  set at_sram [rise_arrival [get_pins [$sram getName]/clk] $::slow]
  set at_input [rise_arrival [get_pins $buffer/A] $::slow]
  list [expr {$at_sram - $target}] [expr {$at_sram - $at_input}] $at_sram
}

set core_mean [mean_arrival $core_pins $slow]
set target [expr {$core_mean - $sram_clock_lead}]
set sram_buffers {}
foreach entry $srams {
  lassign $entry sram - clock_pin
  set pin_box [[$sram findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [latest_tap $target $sram_buffer_delay $x $y] net distance tap_x tap_y
  $clock_pin connect $net
  set buffer [insert_buffer -load_pins [list [[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]] \
    -buffer_cell $sram_clock_buffer \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
    -buffer_name sram_clock -net_name sram_clock]
  if {[catch {get_full_name $buffer} buffer_name]} {
    set buffer_name [$buffer getName]
  }
  lappend sram_buffers [list $sram $buffer_name $x $y $distance]
}
estimate_parasitics -placement

# second choice with the buffer's delay as measured
set moved {}
foreach entry $sram_buffers {
  lassign $entry sram buffer x y distance
  lassign [sram_clock_miss $sram $buffer $target] miss delay
  set own_delay [expr {min($delay - 0.15 * $distance, 2 * $sram_buffer_delay)}]
  lassign [latest_tap $target $own_delay $x $y] net distance tap_x tap_y
  set inst [$block findInst $buffer]
  set input [$inst findITerm A]
  $input disconnect
  $input connect $net
  $inst setLocation $tap_x $tap_y
  lappend moved [list $sram $buffer $x $y $distance]
}
set sram_buffers $moved
estimate_parasitics -placement

# delay buffers for what is left
foreach entry $sram_buffers {
  lassign $entry sram buffer
  lassign [sram_clock_miss $sram $buffer $target] miss
  set count [expr {int(round(-$miss / $clock_delay_step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list $buffer/A] -buffer_cell $clock_delay_buffer \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
  }
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry sram buffer x y distance
  lassign [sram_clock_miss $sram $buffer $target] miss delay at_sram
  puts [format "SRAM clock: %s at %.1f ps, %+.1f ps off %.1f" [$sram getName] $at_sram $miss $target]
}
report_clock_arrivals hung

# repair against the built tree
# Port budgets count from the registers' real mean arrival once the SDC is
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners tree

repair_scan_enable_slews
set reset_nets [held_nets]
set_dont_touch $reset_nets
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $reset_nets
detailed_placement
check_placement
estimate_parasitics -placement
report_corners repaired
report_clock_arrivals repaired
report_clock_skew

write_db $::env(BUILD_DIR)/cts/$design.odb
write_def $::env(BUILD_DIR)/cts/$design.def

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
