# ECO on the routed design: repair on extracted wires, then the changed nets routed again

source $::env(FLOW_DIR)/config.tcl
set timing_corners $corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/resets.tcl
source $::env(FLOW_DIR)/reroute.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
read_db $::env(BUILD_DIR)/route/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set stage_dir $::env(BUILD_DIR)/eco
file mkdir $stage_dir

set block [ord::get_db_block]
set extraction_rules $platform/rcx_patterns.rules

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners routed

# core_clk root on extracted wires
# The delay buffers that this adds need routing, so in a level with a target
# the rerouted nets are counted from here on.
proc estimate_parasitics_now {} {}
if {$core_clock_target ne ""} {
  set cells_before [cell_states]
  set pins_before [signal_net_pins]
  trim_core_clock $core_clock_target $core_clock_tolerance $clock_delay_step
  report_corners root
}

# axil_clk lead on extracted wires
# The wires move axil_clk about 10 ps later against core_clk than the tree
# stage saw. Its delay chain is trimmed here by threshold alone: an LVT delay
# buffer that becomes SLVT keeps its footprint and wires and arrives a few ps
# earlier. The trim stops at the lead or where the fast corner would pass the
# match limit.
set slow [lindex [dict keys $corners] 0]
set fast [lindex [dict keys $corners] end]
set core_pins [register_clock_pins core_clk]
set axil_pins [register_clock_pins axil_clk]
set core_means [dict create $slow [mean_arrival $core_pins $slow] $fast [mean_arrival $core_pins $fast]]

proc axil_leads {} {
  lmap corner [list $::slow $::fast] {expr {[dict get $::core_means $corner] - [mean_arrival $::axil_pins $corner]}}
}

set chain {}
set net [[$block findBTerm axil_clk] getNet]
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_delay_buffer} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}
set faster [string map {_L _SL} $clock_delay_buffer]
lassign [axil_leads] slow_lead fast_lead
set trimmed 0
foreach buffer $chain {
  if {$slow_lead >= $eco_axil_clock_lead} break
  replace_cell [$buffer getName] $faster
  lassign [axil_leads] new_slow new_fast
  if {$new_fast > $axil_clock_limit} {
    replace_cell [$buffer getName] $clock_delay_buffer
    break
  }
  lassign [list $new_slow $new_fast] slow_lead fast_lead
  incr trimmed
}
puts [format "axil_clk: %d of %d delay buffers made faster, %.1f ps ahead of core_clk at %s and %.1f at %s" \
  $trimmed [llength $chain] $slow_lead $slow $fast_lead $fast]
report_corners trimmed

# SRAM clock leads on extracted wires
# The routed wires move each SRAM clock by a different amount, so the leads
# that the tree stage set spread out again. Each SRAM's branch is set back to
# the lead here: a delay buffer at the top of the branch for a large miss,
# then one buffer of the branch at a time moved to RVT (later) or SLVT
# (earlier), kept only where it brings the SRAM nearer the lead.
proc sram_lead {sram} {
  expr {[dict get $::core_means $::slow] - [rise_arrival [get_pins [$sram getName]/clk] $::slow]}
}

proc sram_branch {sram} {
  set buffers {}
  set net [[$sram findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  while {[string match sram_clock* [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

set clock_step_delay [expr {$clock_delay_step * 0.7}]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set start [sram_lead $sram]
  set added 0
  set swapped 0
  for {set step 0} {$step < 16} {incr step} {
    set miss [expr {[sram_lead $sram] - $sram_clock_lead}]
    if {abs($miss) <= $eco_sram_clock_tolerance} break
    set branch [sram_branch $sram]
    if {$miss >= $clock_step_delay} {
      insert_buffer -load_pins [list [[lindex $branch end] getName]/A] -buffer_cell $clock_delay_buffer \
        -buffer_name sram_clock_delay -net_name sram_clock_delay
      incr added
      continue
    }
    set threshold [expr {$miss > 0 ? "_R" : "_SL"}]
    set nearer 0
    foreach buffer $branch {
      set master [[$buffer getMaster] getName]
      if {![string match *_L $master]} continue
      replace_cell [$buffer getName] [regsub {_L$} $master $threshold]
      if {abs([sram_lead $sram] - $sram_clock_lead) < abs($miss)} {
        set nearer 1
        incr swapped
      } else {
        replace_cell [$buffer getName] $master
      }
      break
    }
    if {!$nearer} break
  }
  puts [format "SRAM clock lead: %s %.1f to %.1f ps at %s, %d delay buffers added, %d buffers to another threshold" \
    [$sram getName] $start [sram_lead $sram] $slow $added $swapped]
}
report_corners leads

if {$core_clock_target eq ""} {
  set cells_before [cell_states]
  set pins_before [signal_net_pins]
} else {
  # A buffer moved to another threshold keeps its footprint and wires, and
  # routing its nets again would undo the leads just set, so only the new
  # root buffers go back to the router.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y
    set now [[$inst getMaster] getName]
    if {$now ne $master && [regsub {_(R|L|SL)$} $now {}] eq [regsub {_(R|L|SL)$} $master {}]} {
      dict set cells_before $name [list $now $x $y]
    }
  }
}

# repair
# The setup margin covers the change from the estimate of a new wire to its
# extracted value, which the repair cannot see.
global_route -start_incremental

# reset feeds
# The assertion of core_rst_n reaches s_axis_tready and result_valid through
# the synchronizers under those pins, and the port budgets must hold whether a
# timer takes the early or the late clock arrival at their reference pin.
# Placement buffered the reset net for all its loads, which left these clears
# two or three buffers from the reset pin. These synchronizers get a strong
# buffer of their own at the reset pin, which drives their last stages' clears
# and the reset bypass in the gates beside them. The bypass is held off in
# functional mode, but the timer cannot see that through the merged gate, so
# its path is timed too. It takes an inverter of its own where it was fed
# inverted.
proc reset_source {net} {
  for {set hops 0} {$hops < 16} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco: the clear net [$net getName] is not buffered straight from a port"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no reset port behind [$net getName]"
}

# the reset port behind a gate input through buffers and inverters, and the
# number of inversions, or nothing
proc bypass_source {net} {
  set inversions 0
  for {set hops 0} {$hops < 16} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [list $net $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set feeds 0
set feed_of {}
set bypasses 0
foreach port_name $reset_feed_ports {
  set nets [list [[$block findBTerm $port_name] getNet]]
  set last_stages {}
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match DFFASRHQN* [$master getName]]} {
          dict set last_stages [$inst getName] $inst
        } elseif {![$master isBlock] && ![regexp {^(DFF|SDF|ICG)} [$master getName]]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[dict size $last_stages] != 1} {
    error "eco: $port_name is gated by [dict size $last_stages] synchronizers"
  }
  set last_stage [lindex [dict values $last_stages] 0]
  set stages [list $last_stage]
  foreach iterm [[[$last_stage findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match DFFASRHQN* [[[$iterm getInst] getMaster] getName]]} {
      lappend stages [$iterm getInst]
    }
  }
  set port_net [reset_source [[$last_stage findITerm RESETN] getNet]]
  if {![dict exists $feed_of [$port_net getName]]} {
    set pin [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $reset_feed_buffer] reset_feed_$feeds]
    set feed_net [odb::dbNet_create $block reset_feed_net_$feeds]
    [$feed findITerm A] connect $port_net
    [$feed findITerm Y] connect $feed_net
    set x [expr {[[$pin getBBox] xMin] - round(2.0 * [$block getDbUnitsPerMicron])}]
    $feed setLocation $x [expr {[[$block getCoreArea] yMax] - 2 * round($row_height * [$block getDbUnitsPerMicron])}]
    $feed setPlacementStatus PLACED
    dict set feed_of [$port_net getName] [list $feed $feed_net]
    incr feeds
  }
  lassign [dict get $feed_of [$port_net getName]] feed feed_net
  foreach stage $stages {
    set clear [$stage findITerm RESETN]
    $clear disconnect
    $clear connect $feed_net
  }
  puts "eco: [$feed getName] from [$port_net getName] to the clears of [join [lmap stage $stages {$stage getName}] {, }]"

  # gates from the last stage to the port, and their bypass inputs
  set gates {}
  set nets [list [[$last_stage findITerm QN] getNet]]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $gates [$inst getName]] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} continue
        dict set gates [$inst getName] $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  foreach gate [dict values $gates] {
    foreach pin [$gate getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set source [bypass_source [$pin getNet]]
      if {[llength $source] == 0 || [lindex $source 0] ne $port_net} continue
      $pin disconnect
      if {[lindex $source 1] % 2} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $reset_feed_inverter] reset_bypass_$bypasses]
        set inverted [odb::dbNet_create $block reset_bypass_net_$bypasses]
        [$inverter findITerm A] connect $feed_net
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation {*}[$gate getLocation]
        $inverter setPlacementStatus PLACED
        $pin connect $inverted
      } else {
        $pin connect $feed_net
      }
      puts "eco: reset bypass [$gate getName]/[[$pin getMTerm] getName] taken from [$feed getName]"
      incr bypasses
    }
  }
}

# The buffers on the reset nets are held as well: the repair shrank the first
# one to BUFx2 once the feeds loaded the reset pin.
repair_scan_enable_slews
set reset_nets [held_nets]
set reset_buffers [get_cells -of_objects [get_pins -of_objects $reset_nets -filter "direction == output"]]
set_dont_touch $reset_nets
set_dont_touch $reset_buffers
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $reset_nets
unset_dont_touch $reset_buffers

# Setup repair takes out some of the input buffers that placement put on the
# ports, and each input port needs a buffer of its own between it and logic.
set bare_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer
    incr bare_ports
  }
}
puts "eco: $bare_ports input ports buffered again"
detailed_placement
check_placement

lassign [unroute_changed $cells_before $pins_before] changed rerouted
puts "eco: $changed cells new, resized or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental

if {[dict size $rerouted]} {
  detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit $route_time_limit
  set report [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "eco: $violations violations after detailed routing"
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners eco
report_clock_arrivals eco

# removal at the port synchronizers
# Where the pin's own gates close the ports, the synchronizers' clears carry
# no assertion to a port, so their feed may be slow. Delay buffers go in front
# of both stages' clears, one at a time, until removal keeps the hold margin
# at every corner. This is read on the routed and extracted layout, since the
# repairs and the rerouting above move the clock at these flops by 20 ps and
# more, and the new buffers and their nets are then routed on their own.
proc removal_slack {synchronizer} {
  set worst ""
  foreach corner [dict keys $::corners] {
    foreach path [find_timing_paths -to [get_pins $synchronizer.*/RESETN] -path_delay min -scene $corner -group_path_count 4] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {$pin_reset_gates} {
  read_sdc $::env(SDC)
  set cells_before [cell_states]
  set pins_before [signal_net_pins]
  global_route -start_incremental
  foreach synchronizer $port_synchronizers {
    set start [removal_slack $synchronizer]
    set added 0
    while {[removal_slack $synchronizer] < $hold_margin && $added < $removal_delay_limit} {
      set clears {}
      foreach pin [get_pins $synchronizer.*/RESETN] {
        dict lappend clears [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      }
      foreach pins [dict values $clears] {
        insert_buffer -load_pins $pins -buffer_cell $removal_delay_buffer \
          -buffer_name removal_delay -net_name removal_delay
      }
      incr added
    }
    puts [format "eco: %s clears behind %d delay buffers, removal %.1f to %.1f ps" \
      $synchronizer $added $start [removal_slack $synchronizer]]
  }
  detailed_placement
  lassign [unroute_changed $cells_before $pins_before] changed rerouted
  global_route -end_incremental
  if {[dict size $rerouted]} {
    detailed_route -output_drc $stage_dir/removal_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
      -droute_time_limit $route_time_limit
    set report [open $stage_dir/removal_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    puts "eco: $changed cells for removal, [dict size $rerouted] nets routed again, $violations violations"
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
    extract_parasitics -ext_model_file $extraction_rules -for_timing
    report_corners removal
  }
}
