# Floorplan and scan targets, held against a stage's DEF and the flow settings

source $::env(FLOW_DIR)/config.tcl

set stage $::env(STAGE)
read_lef $::env(TECH_LEF)
foreach vt $cell_vts {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $::env(PLATFORM_DIR)/lef/$master.lef
}
read_def $::env(BUILD_DIR)/$stage/$design.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set items 0

proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr ::items
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# flow settings
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
set layers [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
result settings [expr {$utilization == 0.48 && $aspect_ratio == 2.0 && $scan_chains == 8}] \
  "utilization $utilization, aspect $aspect_ratio, $scan_chains chains"
result routing_layers [expr {$top_signal eq "M7" && $top_clock eq "M7" && "M8" ni $layers && "M9" ni $layers}] \
  "signals $signal_layers, clocks $clock_layers, technology [join $layers { }]"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
result outline [expr {abs($width / $height - 2.0) < 0.01}] [format "die %.3f x %.3f um, long edge north" $width $height]

set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getName] in $filler_masters} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
set detail [format "cells %.0f, SRAMs %.0f, taps %.0f um2 in %.0f um2: %.1f%%" $cell_area $macro_area $tap_area $core_area [expr {100 * $used}]]
if {$stage eq "floorplan"} {
  lassign $start_utilization_range lowest highest
  result utilization [expr {$used > $lowest && $used < $highest}] "start $detail"
} else {
  result utilization [expr {$used < 0.70}] "placed $detail"
}

# SRAMs: inside the core, pins facing a clear channel, bands
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
result sram_count [expr {[llength $macros] == $sram_count}] "[llength $macros] SRAMs, $sram_count planned"
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend bad "[$inst getName] is $orient"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  set reach [expr {round(0.6 * $channel_width * $dbu)}]
  if {$orient eq "R0"} {
    set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  lassign $front x0 y0 x1 y1
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend bad "[$inst getName] has its pins to the core edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox xMin] < $x1 && $x0 < [$obox xMax] && [$obox yMin] < $y1 && $y0 < [$obox yMax]} {
      lappend bad "[$inst getName] has its pins against [$other getName]"
    }
  }
}
result sram_orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad {; }] : "[llength $macros] SRAMs, R0 or MY, pins on clear channels"}]

# Header-buffer SRAMs are those whose write data comes from the stream pins,
# not counting the scan path. Buffers and inverters, which the tree and the
# repairs add, are not counted as levels.
proc from_stream {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match s_axis_tdata* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set level [expr {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] ? 0 : 1}]
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ni {SI SE} && [$input getNet] ne "NULL"
          && [from_stream [$input getNet] [expr {$depth - $level}]]} {
        return 1
      }
    }
  }
  return 0
}

set bad {}
set south 0
set north 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {[from_stream [[$inst findITerm {wd_in[0]}] getNet] 8]} {
    incr north
    if {[$box yMax] < [$core yMax] - round(($pin_strip + 3.0) * $dbu)} {
      lappend bad "[$inst getName] is not in the north band"
    }
  } else {
    incr south
    if {[$box yMin] != [$core yMin]} {
      lappend bad "[$inst getName] is not on the south edge"
    }
  }
}
result sram_bands [expr {[llength $bad] == 0 && $north == 4 && $south >= 4 && $south <= 7}] \
  [expr {[llength $bad] ? [join $bad {; }] : "4 header SRAMs north, $south interval SRAMs on the south edge"}]

set bad {}
set lone 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set partner ""
  foreach other $macros {
    set obox [$other getBBox]
    if {[[$other getMaster] getName] ne "fakeram7_64x256" || [$obox yMin] != [$box yMin] || [$other getOrient] eq [$inst getOrient]} continue
    set channel [expr {[$inst getOrient] eq "MY" ? [microns [expr {[$obox xMin] - [$box xMax]}]] : [microns [expr {[$box xMin] - [$obox xMax]}]]}]
    if {$channel >= 0.6 * $channel_width && $channel <= 2.0 * $channel_width} {
      set partner [$other getName]
    }
  }
  if {$partner eq ""} {
    # The strap grid may hold the lone SRAM a little short of the edge.
    if {[$inst getOrient] eq "R0" && [$box xMax] >= [$core xMax] - round($m7_pitch * $dbu) && [$box yMin] == [$core yMin]} {
      incr lone
    } else {
      lappend bad "[$inst getName] has no facing partner"
    }
  }
}
result sram_pairs [expr {[llength $bad] == 0 && $lone == $south % 2}] \
  [expr {[llength $bad] ? [join $bad {; }] : "facing pairs, $lone alone at the east end"}]

# keep-outs: no standard cell within a halo of an SRAM
set crowded 0
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      incr crowded
      break
    }
  }
}
result keep_outs [expr {$crowded == 0}] "$crowded cells within $macro_halo um of an SRAM"

# pins: signals on M5 or M7 on the north edge in order, supplies on M7 strap ends
set order {}
for {set byte 0} {$byte < 64} {incr byte} {
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend order "s_axis_tdata\[$bit\]"
  }
  lappend order "s_axis_tkeep\[$byte\]"
}
set groups $pin_groups
set bad {}
set placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M7" || ([$box yMax] != [$die yMax] && [$box yMin] != [$die yMin])} {
          lappend bad "$name on $layer at [microns [$box yMin]]"
        }
      } else {
        if {$layer ni {M5 M7} || [$box yMax] != [$die yMax]} {
          lappend bad "$name on $layer off the north edge"
        }
        lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
      }
    }
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set base [regsub {\[\d+\]$} $name {}]
    if {![string match s_axis_tdata* $name] && ![string match s_axis_tkeep* $name] && $base ni $groups} {
      lappend bad "$name is not in the pin order"
    }
  }
}
foreach base $groups {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [regexp [format {^%s\[(\d+)\]$} $base] $name -> index]} {
      lappend bits [list [expr {$name eq $base ? 0 : $index}] $name]
    }
  }
  lappend order {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set west_to_east [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
result pins [expr {[llength $bad] == 0 && $west_to_east eq $order}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : ($west_to_east eq $order ? "[llength $order] signal pins north in order, supplies on M7 at both edges" : "pin order differs from the ingress parser's")}]

if {$stage eq "floorplan"} {
  puts "floorplan  $items items on the $stage DEF, $failures failed"
  exit [expr {$failures > 0}]
}

# grid: share of the M6 and M7 tracks that the supply straps block, at most 25%
proc track_share {layer_name vertical} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  lassign [dict get $::tracks $layer_name] x_offset x_pitch y_offset y_pitch
  if {$vertical} {
    set offset [expr {round($x_offset * $::dbu)}]
    set pitch [expr {round($x_pitch * $::dbu)}]
    set span [$die dx]
  } else {
    set offset [expr {round($y_offset * $::dbu)}]
    set pitch [expr {round($y_pitch * $::dbu)}]
    set span [$die dy]
  }
  set count [expr {($span - $offset) / $pitch + 1}]
  set reach [expr {round($::wide_spacing * $::dbu) + [$layer getWidth] / 2}]
  set shares {}
  foreach net_name {VDD VSS} {
    set blocked {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$vertical && [$box getDY] > [$die dy] / 2} {
          set low [expr {[$box xMin] - $reach}]
          set high [expr {[$box xMax] + $reach}]
        } elseif {!$vertical && [$box getDX] > [$die dx] / 2} {
          set low [expr {[$box yMin] - $reach}]
          set high [expr {[$box yMax] + $reach}]
        } else {
          continue
        }
        for {set track [expr {max(0, ($low - $offset) / $pitch)}]} {$offset + $track * $pitch < $high} {incr track} {
          if {$offset + $track * $pitch > $low} {
            dict set blocked $track 1
          }
        }
      }
    }
    lappend shares [expr {100.0 * [dict size $blocked] / $count}]
  }
  return $shares
}

foreach {layer vertical} {M6 0 M7 1} {
  lassign [track_share $layer $vertical] vdd vss
  result grid_$layer [expr {$vdd + $vss <= 25.0}] [format "%.1f%% of the tracks (VDD %.1f%%, VSS %.1f%%)" [expr {$vdd + $vss}] $vdd $vss]
}
lassign [track_share M5 1] vdd vss
puts [format "%-4s %-22s %s" INFO grid_M5 [format "%.1f%% of the tracks (VDD %.1f%%, VSS %.1f%%)" [expr {$vdd + $vss}] $vdd $vss]]

# grid balance: both rails with the same straps, ties and vias, across the
# core and over each SRAM, and no strap partly over an SRAM
# The via stacks from the cell rails up to M5 (bottom layers M1 to M4 outside
# the SRAMs) follow where the rows between the SRAMs end, so they are counted
# and shown but not held equal.
proc via_bottom {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  [$via getBottomLayer] getName
}

set tally {}
set partly {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set key "via [via_bottom $box]"
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr tally "$key core $net_name"
        foreach macro $macros {
          set mbox [$macro getBBox]
          if {$x > [$mbox xMin] && $x < [$mbox xMax] && $y > [$mbox yMin] && $y < [$mbox yMax]} {
            dict incr tally "$key [$macro getName] $net_name"
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M6 M7}} continue
      set vertical [expr {$layer ne "M6"}]
      if {($vertical && [$box getDY] <= [$die dy] / 2) || (!$vertical && [$box getDX] <= [$die dx] / 2)} continue
      dict incr tally "strap $layer core $net_name"
      foreach macro $macros {
        set mbox [$macro getBBox]
        if {$vertical} {
          set low [$box xMin]; set high [$box xMax]; set edge_low [$mbox xMin]; set edge_high [$mbox xMax]
        } else {
          set low [$box yMin]; set high [$box yMax]; set edge_low [$mbox yMin]; set edge_high [$mbox yMax]
        }
        if {$low >= $edge_low && $high <= $edge_high} {
          dict incr tally "strap $layer [$macro getName] $net_name"
        } elseif {$low < $edge_high && $high > $edge_low} {
          lappend partly "$net_name $layer strap partly over [$macro getName]"
        }
      }
    }
  }
}
set unequal {}
set places {}
dict for {key count} $tally {
  set place [lrange $key 0 end-1]
  dict set places $place 1
}
set rail_stacks {}
foreach place [dict keys $places] {
  set vdd [expr {[dict exists $tally "$place VDD"] ? [dict get $tally "$place VDD"] : 0}]
  set vss [expr {[dict exists $tally "$place VSS"] ? [dict get $tally "$place VSS"] : 0}]
  if {[lindex $place 0] eq "via" && [lindex $place 1] in {M1 M2 M3 M4} && [lindex $place 2] eq "core"} {
    lappend rail_stacks "[lindex $place 1] $vdd/$vss"
  } elseif {$vdd != $vss} {
    lappend unequal "$place: VDD $vdd, VSS $vss"
  }
}
set core_counts [lmap place [lsort [dict keys $places]] {
  expr {[lindex $place 2] eq "core" && !([lindex $place 0] eq "via" && [lindex $place 1] in {M1 M2 M3 M4})
    ? "[lrange $place 0 1] [dict get $tally "$place VDD"]" : [continue]}
}]
set problems [concat $unequal $partly]
result grid_balance [expr {[llength $core_counts] > 0 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] differences, first: [join [lrange $problems 0 5] {; }]" : "each rail: [join $core_counts {, }]; the same over [llength $macros] SRAMs"}]
puts [format "%-4s %-22s %s" INFO rail_vias "VDD/VSS vias by bottom layer: [join [lsort $rail_stacks] {, }]"]

# placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

# supplies: every cell's supply pins on an M1 rail of their own net
# The grid's own check looks only at its shapes, so a row whose rail is
# missing would pass it with its cells unpowered.
set rails {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
      dict lappend rails $net_name,[expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
}
set off_rail {}
set supply_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set on_rail 0
    if {$net ne "NULL"} {
      set pin [$iterm getBBox]
      set key [$net getName],[expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {[dict exists $rails $key]} {
        foreach span [dict get $rails $key] {
          lassign $span low high
          if {$low <= [$pin xMin] && $high >= [$pin xMax]} {
            set on_rail 1
            break
          }
        }
      }
    }
    if {!$on_rail} {
      lappend off_rail "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {$supply_pins > 0 && [llength $off_rail] == 0}] \
  [expr {[llength $off_rail] ? "[llength $off_rail] of $supply_pins supply pins off their rails, first [lindex $off_rail 0]" : "$supply_pins supply pins on M1 rails of their nets"}]

# scan: eight chains from scan_in[k] to scan_out[k], one clock each, every scan flop once
# Buffers and inverters that repair put in: one input and one output.
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_port {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input ne "NULL"} {
      set net [$input getNet]
    } elseif {[repeater $inst]} {
      set net [repeater_input $inst]
    } else {
      break
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
# Repair may have put buffers or inverters on a chain's nets, so the next SI
# pin or the scan output is looked for through them.
proc next_in_chain {net} {
  set front [list $net]
  set found {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[repeater $inst]} {
        lappend front [repeater_output $inst]
      }
    }
  }
  return $found
}

set bad {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  if {$in eq "NULL" || [$in getNet] eq "NULL"} {
    lappend bad "chain $chain has no input"
    continue
  }
  set net [$in getNet]
  set clock ""
  set length 0
  while {1} {
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      lappend bad "chain $chain forks or breaks after $length flops"
      break
    }
    lassign [lindex $found 0] kind next
    if {$kind eq "port"} {
      if {$next ne "scan_out\[$chain\]"} {
        lappend bad "chain $chain ends on $next"
      }
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      lappend bad "$name is in two chains"
      break
    }
    dict set scan_flops $name 1
    set port [clock_port [[$next findITerm CLK] getNet]]
    if {$clock eq ""} {
      set clock $port
    } elseif {$port ne $clock} {
      lappend bad "chain $chain crosses from $clock to $port at $name"
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths "$chain:$clock:$length"
}
set missing [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
if {$missing} {
  lappend bad "$missing scan flops in no chain"
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  lappend bad "$plain plain flops left"
}
result scan_chains [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 4] {; }] : "chains [join $lengths { }]"}]

# scan enable: every SE behind buffers or inverter pairs from scan_en, no net wider than the fanout limit
set bad 0
set widest 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [$se getNet]
  set inversions 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set net "NULL"
      break
    }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      set net "NULL"
      break
    }
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [repeater_input $inst]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
    incr bad
  }
}
result scan_enable [expr {$bad == 0 && $widest <= $max_fanout}] "$bad SE pins off scan_en, widest tree net drives $widest"

puts "floorplan  $items items on the $stage DEF, $failures failed"
exit [expr {$failures > 0}]
