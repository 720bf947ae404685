# Floorplan: outline, tracks, SRAM bands, taps and the north-edge pins

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/straps.tcl

read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# frozen outline, and the utilization that the netlist gives on it
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set width $die_width
set height $die_height
set core_width [expr {$width - 2 * $core_margin}]
set core_height [expr {$height - 2 * $core_margin}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $sram_area $width $height $core_width $core_height \
  [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]

# A thin margin keeps the rails inside the die, and the M7 straps run on
# through it to the die edge, where their ends are the supply pins.
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin $core_right $core_top] -site $site

foreach {layer grid} $tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $m2_y_offsets {
  make_tracks M2 -x_offset [lindex $m2_x_track 0] -x_pitch [lindex $m2_x_track 1] \
    -y_offset $y_offset -y_pitch $m2_y_pitch
}

# SRAMs by role
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

# SRAM coordinates count from the core's lower-left corner. Each SRAM moves
# in 5 nm steps, the least that it can, to where both rails have the same
# number of M5 and M7 straps over it and no strap lies partly over it, without
# running into an SRAM placed before it. The places that suit both layers are
# a few tens of nanometres wide.
proc free_of_srams {x y width height} {
  set margin 1e-6
  foreach other [[ord::get_db_block] getInsts] {
    if {![[$other getMaster] isBlock] || [$other getPlacementStatus] ne "FIRM"} continue
    set box [$other getBBox]
    set x0 [expr {[microns [$box xMin]] - $::core_margin}]
    set y0 [expr {[microns [$box yMin]] - $::core_margin}]
    set x1 [expr {[microns [$box xMax]] - $::core_margin}]
    set y1 [expr {[microns [$box yMax]] - $::core_margin}]
    if {$x < $x1 - $margin && $x0 < $x + $width - $margin && $y < $y1 - $margin && $y0 < $y + $height - $margin} {
      return 0
    }
  }
  return 1
}

proc on_strap_grid {x y width height} {
  set limit [expr {$::core_width - $width}]
  for {set step 0} {$step <= 1000} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set moved [expr {$x + $shift * 0.005}]
      if {$moved < -1e-9 || $moved > $limit + 1e-9} continue
      set low [expr {$moved + $::core_margin}]
      set high [expr {$low + $width}]
      if {[straps_balanced $::m5_first $::m5_pitch $::m5_width $low $high $::strap_margin]
          && [straps_balanced $::m7_first $::m7_pitch $::m7_width $low $high $::strap_margin]
          && [free_of_srams $moved $y $width $height]} {
        return $moved
      }
    }
  }
  error [format "floorplan: no place near x %.3f um balances the straps over an SRAM" $x]
}

proc place_sram {inst x y orient} {
  set master [$inst getMaster]
  set x [on_strap_grid $x $y [microns [$master getWidth]] [microns [$master getHeight]]]
  $inst setOrient $orient
  $inst setLocation [expr {round(($x + $::core_margin) * $::dbu)}] [expr {round(($y + $::core_margin) * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# A header-buffer SRAM is told from an interval SRAM, and its half from the
# other, by the stream byte that reaches its write data, found by walking back
# from wd_in[0] through a few cells.
proc stream_byte {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^s_axis_tdata\[(\d+)\]$} [$bterm getName] -> bit]} {
      return [expr {$bit / 8}]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set byte [stream_byte [$input getNet] [expr {$depth - 1}]]
      if {$byte ne ""} {
        return $byte
      }
    }
  }
  return ""
}

set wide_srams [instances_of fakeram7_64x256]
set header {}
set interval {}
foreach inst $wide_srams {
  set byte [stream_byte [[$inst findITerm {wd_in[0]}] getNet] 6]
  if {$byte ne ""} {
    lappend header [list $byte $inst]
  } else {
    lappend interval $inst
  }
}
set header [lmap entry [lsort -integer -index 0 $header] {lindex $entry 1}]
if {[llength $header] != 4} {
  error "floorplan: expected four header-buffer SRAMs, found [llength $header]"
}

set wide_master [[lindex $wide_srams 0] getMaster]
set sram_width [microns [$wide_master getWidth]]
set sram_height [microns [$wide_master getHeight]]
# SRAM rows sit on a grid of both the rows and the M4 tracks of their pins.
set row_grid [expr {8 * $row_height}]

# north band: two facing pairs under the byte pins, SRAMs with pins east (MY) then west (R0)
set pair_width [expr {2 * $sram_width + $channel_width}]
set north_y [snap [expr {$core_height - $pin_strip - $sram_height}] $row_grid]
foreach {west east} $header pair {0 1} {
  set x [expr {$pair * $pair_width}]
  place_sram $west $x $north_y MY
  place_sram $east [expr {$x + $sram_width + $channel_width}] $north_y R0
}
set header_east [expr {2 * $pair_width}]

# The parse graph hangs under the seam of the header pairs, touching them so
# that no thin slot is left between the two for wires. With fewer
# dimensions the middle band is lower than the parse graph, which then hangs
# into the first gap of the south band, its pins facing east into that gap.
set parse_graph [lindex [instances_of fakeram_256x64] 0]
set parse_width [microns [[$parse_graph getMaster] getWidth]]
set parse_height [microns [[$parse_graph getMaster] getHeight]]
set parse_y [snap [expr {$north_y - $parse_height}] [lindex [dict get $tracks M4] 3]]
set parse_in_gap [expr {$parse_y < $sram_height}]

# south band: interval SRAMs in facing pairs, an odd last one alone at the east end
set pairs [expr {[llength $interval] / 2}]
set single [expr {[llength $interval] % 2}]
set units [expr {$pairs + $single}]
set used [expr {[llength $interval] * $sram_width + $units * $channel_width}]
set spare [expr {$core_width - $used}]
set gaps [lrepeat [expr {$units - 1}] 0.0]
set south_channel $channel_width
if {$parse_in_gap} {
  if {$spare < $parse_width + 2 * $macro_halo + 0.6 * $channel_width} {
    error [format "floorplan: %.1f um spare in the south band, too little for the parse graph" $spare]
  }
  lset gaps 0 $spare
} elseif {$units > 1 && $spare / ($units - 1) >= $min_row_length + 2 * $macro_halo} {
  set gaps [lrepeat [expr {$units - 1}] [expr {$spare / ($units - 1)}]]
} else {
  set south_channel [expr {$channel_width + $spare / $units}]
}
if {$south_channel < 0.6 * $channel_width} {
  error [format "floorplan: %d interval SRAMs leave %.1f um channels" [llength $interval] $south_channel]
}
puts [format "south band: %d SRAMs, channels %.2f um, gaps %s um" [llength $interval] $south_channel \
  [join [lmap gap $gaps {format %.2f $gap}] { }]]
set x 0.0
set unit 0
foreach {west east} $interval {
  if {$east eq ""} {
    place_sram $west [expr {$core_width - $sram_width}] 0 R0
    break
  }
  place_sram $west $x 0 MY
  place_sram $east [expr {$x + $sram_width + $south_channel}] 0 R0
  set x [expr {$x + 2 * $sram_width + $south_channel}]
  if {$unit == 0} {
    set first_gap $x
  }
  if {$unit < $units - 1} {
    set x [expr {$x + [lindex $gaps $unit]}]
  }
  incr unit
}

# middle band: parse graph, action memory at the east end under its pins
if {$parse_in_gap} {
  place_sram $parse_graph [expr {$first_gap + $macro_halo}] $parse_y MY
} else {
  place_sram $parse_graph [expr {$pair_width - $parse_width / 2}] $parse_y R0
}
set action [lindex [instances_of fakeram7_256x32] 0]
set action_width [microns [[$action getMaster] getWidth]]
set action_height [microns [[$action getMaster] getHeight]]
place_sram $action [expr {$core_width - $action_width}] \
  [snap [expr {$north_y + $sram_height - $action_height}] $row_grid] R0

# SRAMs inside the core, on the grid, apart
foreach master $sram_masters {
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other [$block getInsts] {
      if {$other eq $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] ne "FIRM"} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "floorplan: [$inst getName] overlaps [$other getName]"
      }
    }
    puts [format "sram %-55s %s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}

# Row pieces too short for a tap are dropped, so no cell can land out of a
# tap's reach.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y -row_min_width $min_row_length

# pins, west to east in the ingress parser's order
proc port_bits {group} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $group || [regexp [format {^%s\[\d+\]$} $group] $name]} {
      lappend found $name
    }
  }
  lsort -dictionary $found
}

set byte_pins {}
for {set byte 0} {$byte < 64} {incr byte} {
  set pins {}
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend pins "s_axis_tdata\[$bit\]"
  }
  lappend pins "s_axis_tkeep\[$byte\]"
  lappend byte_pins $pins
}
set low_bytes [concat {*}[lrange $byte_pins 0 31]]
set high_bytes [concat {*}[lrange $byte_pins 32 63]]
set other_pins {}
foreach group $pin_groups {
  lappend other_pins {*}[port_bits $group]
}
set ordered [concat $low_bytes $high_bytes $other_pins]
if {[llength [lsort -unique $ordered]] != [llength [$block getBTerms]]} {
  error "floorplan: the pin order names [llength [lsort -unique $ordered]] ports, the netlist has [llength [$block getBTerms]]"
}

# Signal pins take the tracks between the straps of their layer, since the
# M5 and M7 straps run to the north edge. A track more than the spacing rule
# asks keeps the grid from trimming a strap end beside a pin.
set strap [list \
  M5 [list first $m5_first pitch [expr {$m5_pitch / 2}] width $m5_width pin 0.024] \
  M7 [list first $m7_first pitch [expr {$m7_pitch / 2}] width $m7_width pin 0.032]]

proc free_track {layer x} {
  lassign [dict get $::tracks $layer] offset pitch
  set track [expr {$offset + ceil(($x - $offset) / $pitch - 1e-9) * $pitch}]
  set first [dict get $::strap $layer first]
  set spacing [dict get $::strap $layer pitch]
  set keepout [expr {[dict get $::strap $layer width] / 2 + $::wide_spacing + [dict get $::strap $layer pin] / 2 + $pitch}]
  while {1} {
    set offset_from_strap [expr {fmod($track - $first + 100 * $spacing, $spacing)}]
    if {$offset_from_strap >= $keepout && $spacing - $offset_from_strap >= $keepout} {
      return $track
    }
    set track [expr {$track + $pitch}]
  }
}

set capacity 0
foreach layer {M5 M7} {
  lassign [dict get $tracks $layer] offset pitch
  set free 0
  for {set track [free_track $layer 0]} {$track < $width} {set track [free_track $layer [expr {$track + $pitch}]]} {
    incr free
  }
  puts [format "pin fit: %s has %d free tracks over %.2f um, %d pins at every other one" \
    $layer $free $width [expr {$free / 2}]]
  incr capacity [expr {$free / 2}]
}
puts "pin fit: [llength $ordered] pins, room for $capacity"
if {$capacity < [llength $ordered]} {
  error "floorplan: [llength $ordered] pins do not fit the north edge ($capacity)"
}

suppress_message PPL 70
set last {M5 -1.0 M7 -1.0}
set previous -1.0
# Pins keep a strap pitch off the die corners, where a blocked track has no
# free neighbour beyond it.
set low_east [expr {$core_margin + $pair_width}]
set high_east [expr {$core_margin + $header_east}]
set corner [expr {$m7_pitch / 2}]
foreach {pins west east} [list $low_bytes $corner $low_east $high_bytes $low_east $high_east \
                           $other_pins $high_east [expr {$width - $corner}]] {
  set slot [expr {($east - $west) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set ideal [expr {$west + ($index + 0.5) * $slot}]
    set best ""
    foreach layer [expr {$index % 2 ? "M7 M5" : "M5 M7"}] {
      set pitch [lindex [dict get $tracks $layer] 1]
      set lowest [expr {max($ideal - $pitch / 2, $previous + 0.048, [dict get $last $layer] + 2 * $pitch)}]
      set x [free_track $layer $lowest]
      if {$best eq "" || $x < [lindex $best 1] - $slot / 2} {
        set best [list $layer $x]
      }
    }
    lassign $best layer x
    set pin_width [dict get $strap $layer pin]
    place_pin -pin_name $pin -layer $layer -location [list $x $height] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    dict set last $layer $x
    set previous $x
    incr index
  }
}
if {$previous > $width - $core_margin} {
  error "floorplan: pins run past the east edge"
}

file mkdir $::env(BUILD_DIR)/floorplan
write_db $::env(BUILD_DIR)/floorplan/$design.odb
write_def $::env(BUILD_DIR)/floorplan/$design.def
report_design_area
