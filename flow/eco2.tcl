# Release 1.1 on the finished layout of release 1.0: paired M6 ties, repair,
# the changed nets routed again, fill

source $::env(FLOW_DIR)/config.tcl
set timing_corners $corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/resets.tcl
source $::env(FLOW_DIR)/straps.tcl
source $::env(FLOW_DIR)/reroute.tcl
read_db $::env(BUILD_DIR)/finish/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/rc.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set stage_dir $::env(BUILD_DIR)/eco2
file mkdir $stage_dir

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set extraction_rules $platform/rcx_patterns.rules

remove_fillers
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners start
set cells_before [cell_states]
set pins_before [signal_net_pins]

# paired M6 ties
# Release 1.0 put each VSS tie half a pitch north of its VDD tie, so the south
# strap ends reached M5 sooner on VDD and the north ends sooner on VSS, and
# VSS dropped more at the parse-graph SRAM. Each VSS tie now runs nine M6
# tracks (0.576 um) north of its VDD tie. Paired ties at the 10.88 um pitch
# leave room for a fifteenth pair, and its ties then stand about a micrometre
# from the north and south edges, where M7 is fed, so that M5 shares the
# current from there on. IR trials on release 1.0's layout gave that 0.35
# point less drop on each rail than 14 pairs, against 0.1 for 15 pairs spread
# over the core. The offset is chosen as in the grid stage, for this phase:
# both rails as many ties across the core and over every SRAM, none partly
# over an SRAM, and the pairs centred in the core. The M5 and M7 straps stay
# where they are, since the pins take the tracks between them.
set m6_pair_tracks 9
set tie_pairs 15
lassign [dict get $tracks M6] - - track_offset track_pitch
set pair_step [expr {$m6_pair_tracks * $track_pitch}]
set core [$block getCoreArea]
set core_low [expr {double([$core yMin]) / $dbu}]
set core_high [expr {double([$core yMax]) / $dbu}]
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

set old_count 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      incr old_count
    }
  }
}

set tie_first ""
set best_skew ""
for {set track 0} {$track * $track_pitch < $m6_pitch} {incr track} {
  set first [expr {$track_offset + ceil(($core_low + $m6_width / 2 - $track_offset) / $track_pitch) * $track_pitch + $track * $track_pitch}]
  set second [expr {$first + $pair_step}]
  set count [straps_over $first $m6_pitch $m6_width $core_low $core_high]
  if {$count != $tie_pairs || $count != [straps_over $second $m6_pitch $m6_width $core_low $core_high]} continue
  set ok 1
  foreach span $spans {
    if {![ties_balanced $first $second {*}$span]} {
      set ok 0
      break
    }
  }
  if {!$ok} continue
  set skew [expr {abs(($first - $core_low) - ($core_high - ($second + ($count - 1) * $m6_pitch)))}]
  if {$best_skew eq "" || $skew < $best_skew} {
    set tie_first $first
    set best_skew $skew
  }
}
if {$tie_first eq ""} {
  error "eco2: no M6 offset gives $tie_pairs paired ties balanced over every SRAM"
}
set tie_count $tie_pairs
set tie_centres [dict create VDD {} VSS {}]
for {set k 0} {$k < $tie_count} {incr k} {
  dict lappend tie_centres VDD [expr {round(($tie_first + $k * $m6_pitch) * $dbu)}]
  dict lappend tie_centres VSS [expr {round(($tie_first + $pair_step + $k * $m6_pitch) * $dbu)}]
}
puts [format "eco2: %d tie pairs (release 1.0: %d per rail), pitch %.3f um, first VDD tie at %.3f um, VSS %.3f um north of it" \
  $tie_count $old_count $m6_pitch $tie_first $pair_step]

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# A rail whose ties move loses their M6 shapes and vias, and they are drawn
# again at the new centres with the same widths, vias and via columns.
set half_width [expr {round($m6_width * $dbu / 2)}]
set moved_centres {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set old_centres {}
  set old_ties {}
  set via_columns {}
  set tie_wire ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [via_of $box]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        if {"M6" ni $layers} continue
        lassign [$box getViaXY] x y
        dict set via_columns "$layers $x" [list $via [$box getWireShapeType]]
        lappend old_ties $box
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        set tie_wire [list $swire [$box xMin] [$box xMax] [$box getWireShapeType]]
        lappend old_centres [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend old_ties $box
      }
    }
  }
  if {$tie_wire eq ""} {
    error "eco2: $net_name has no M6 ties"
  }
  if {[lsort -integer $old_centres] eq [dict get $tie_centres $net_name]} {
    puts "eco2: $net_name keeps its [llength $old_centres] M6 ties"
    continue
  }
  lappend moved_centres {*}[dict get $tie_centres $net_name]
  foreach box $old_ties {
    odb::dbSBox_destroy $box
  }
  lassign $tie_wire swire x_low x_high shape
  set m6 [$tech findLayer M6]
  foreach centre [dict get $tie_centres $net_name] {
    odb::dbSBox_create $swire $m6 $x_low [expr {$centre - $half_width}] $x_high [expr {$centre + $half_width}] $shape
    dict for {column via_shape} $via_columns {
      lassign $via_shape via via_type
      odb::dbSBox_create $swire $via [lindex $column end] $centre $via_type
    }
  }
  puts "eco2: $net_name [llength [dict get $tie_centres $net_name]] M6 ties, [dict size $via_columns] vias on each"
}

# Signal wires on M6 within the spacing of a tie that moved are taken off,
# and the router takes those nets up again.
set keep_off [expr {round(($m6_width / 2 + $wide_spacing + 0.05) * $dbu)}]
set bands {}
foreach centre $moved_centres {
  lappend bands [list [expr {$centre - $keep_off}] [expr {$centre + $keep_off}]]
}
set blocked {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set on_m6 [expr {"M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    } else {
      set on_m6 [expr {[[$shape getTechLayer] getName] eq "M6"}]
    }
    if {!$on_m6} continue
    foreach band $bands {
      if {[$shape yMax] >= [lindex $band 0] && [$shape yMin] <= [lindex $band 1]} {
        dict set blocked [$net getName] $net
        break
      }
    }
    if {[dict exists $blocked [$net getName]]} break
  }
}
foreach net [dict values $blocked] {
  odb::dbWire_destroy [$net getWire]
}
puts "eco2: [dict size $blocked] signal nets on M6 in the way of the new ties"

# repair
# Logic is frozen, so the repair only sizes, buffers, clones and swaps like
# pins, and it keeps the port buffers and the reset network as they are.
global_route -start_incremental
set reset_nets [reset_clear_nets]
set reset_buffers [get_cells -of_objects [get_pins -of_objects $reset_nets -filter "direction == output"]]
set_dont_touch $reset_nets
set_dont_touch $reset_buffers
repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_buffer_removal -copy_registers off
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_touch $reset_nets
unset_dont_touch $reset_buffers

# Only new and resized cells move.
set fixed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
puts "eco2: $changed cells new, resized or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit
set report [open $stage_dir/drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco2: $violations violations after detailed routing"

# fill and files
filler_placement $filler_masters
global_connect
check_placement

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners eco2

# worst slack of each port group, setup at the slow corner and hold at the fast
# one, with the budgets counted from the early clock arrival at their
# reference pins for setup, as this timer reads them
report_port_groups eco2
report_reset_window eco2
report_clock_arrivals eco2
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scene [lindex [dict keys $corners] 0]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scene [lindex [dict keys $corners] end]
report_design_area
