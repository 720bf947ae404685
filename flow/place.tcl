# Placement: global placement, scan stitching, repair at the slow corner, legal rows

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pin_gates.tcl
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
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_root -net_name scan_en_tree

# reset synchronizers under the ready pins
# A synchronizer whose output gates only ready and valid ports is moved under
# those pins. Its weak flop output then drives a short wire, and the long run
# from the reset pin is buffered instead, by the repair here and by a buffer
# of its own in the ECO stage.
set gated_ports [lmap port $gated_port_names {$block findBTerm $port}]
set cone {}
set synchronizers {}
foreach bterm $gated_ports {
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set inst [driver_of $net]
      if {$inst eq "NULL" || [dict exists $cone [$inst getName]]} continue
      dict lappend cone [$inst getName] $bterm
      if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        dict lappend synchronizers [$inst getName] $bterm
        continue
      }
      if {[is_register $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
}

# The gates between the synchronizer and its ports go along. A synchronizer
# stays where it is if its flop output reaches logic off that chain, or if a
# gate of the chain drives a wide net.
proc downstream {net} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $found [$inst getName]] || ![dict exists $::cone [$inst getName]] || [is_register $inst]} continue
        dict set found [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc is_private {output gates} {
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $gates [[$iterm getInst] getName]]} {
      return 0
    }
  }
  foreach inst [dict values $gates] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 8} {
        return 0
      }
    }
  }
  return 1
}

set core_top [expr {[[$block getCoreArea] yMax] - round(2.0 * $dbu)}]
dict for {name ports} $synchronizers {
  set last_stage [$block findInst $name]
  set output [[$last_stage findITerm QN] getNet]
  set gates [downstream $output]
  if {![is_private $output $gates]} continue
  set pins [lsort -unique $ports]
  set x 0
  foreach bterm $pins {
    set x [expr {$x + [[$bterm getBBox] xMin]}]
  }
  set x [expr {$x / [llength $pins]}]
  set moved [list $last_stage]
  lappend moved {*}[dict values $gates]
  set first_stage [driver_of [[$last_stage findITerm D] getNet]]
  if {$first_stage ne "NULL" && [string match INV* [[$first_stage getMaster] getName]]} {
    lappend moved $first_stage
    set first_stage [driver_of [[$first_stage findITerm A] getNet]]
  }
  if {$first_stage ne "NULL" && [string match DFFASRHQN* [[$first_stage getMaster] getName]]} {
    lappend moved $first_stage
    set tie [driver_of [[$first_stage findITerm D] getNet]]
    if {$tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
      lappend moved $tie
    }
  }
  foreach inst $moved {
    $inst setLocation $x $core_top
  }
  puts [format "synchronizer: %s and %d cells moved under %s, at x %.1f um" [$last_stage getName] \
    [expr {[llength $moved] - 1}] [join [lmap bterm $pins {$bterm getName}] {, }] [expr {double($x) / $dbu}]]
}

# port gates on the reset pin
# The gates of synthesis leave core_rst_n three gates from these ports, too
# slow for the port budgets at 833 ps.
if {$pin_reset_gates} {
  set reset_net [[$block findBTerm core_rst_n] getNet]
  foreach port_name $reset_feed_ports {
    set port_net [[$block findBTerm $port_name] getNet]
    add_pin_reset_gate $port_name $port_net $reset_net $reset_net $pin_reset_gate
  }
  global_connect
}

# A buffer of its own at every port that switches, which the repairs keep
buffer_ports -inputs -outputs

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# check_power_grid looks only at the grid's shapes, so an instance whose
# supply pin sits on no supply net would pass it. The flow stops on one.
set unsupplied {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unsupplied] > 0} {
  error "place: [llength $unsupplied] supply pins on no supply net, first [lindex $unsupplied 0]"
}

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

write_verilog $::env(BUILD_DIR)/place/$design.v
