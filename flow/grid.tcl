# Power grid: M1 and M2 rails, M5 and M7 straps north to south, M6 ties

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/straps.tcl
read_db $::env(BUILD_DIR)/floorplan/$design.odb

# M6 ties: the offset on the M6 tracks nearest the centred one at which both
# rails have as many ties across the core and over every SRAM, and none lies
# partly over an SRAM. Each VSS tie follows its VDD tie by half the pitch or,
# where the level pairs them, by a few M6 tracks, and a paired grid must hold
# the level's number of pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
lassign [dict get $tracks M6] x_offset x_pitch track_offset track_pitch
if {$m6_pair_tracks > 0} {
  set tie_step [expr {$m6_pair_tracks * $track_pitch}]
} else {
  set tie_step [expr {$m6_pitch / 2}]
}

set m6_first ""
set best_skew ""
for {set track 0} {$track * $track_pitch < $m6_pitch} {incr track} {
  set first [expr {$track_offset + ceil(($core_low + $m6_width / 2 - $track_offset) / $track_pitch) * $track_pitch + $track * $track_pitch}]
  set second [expr {$first + $tie_step}]
  set count [straps_over $first $m6_pitch $m6_width $core_low $core_high]
  if {$count != [straps_over $second $m6_pitch $m6_width $core_low $core_high]} continue
  if {$m6_pair_tracks > 0 && $count != $m6_tie_pairs} continue
  set ok 1
  foreach span $spans {
    if {![ties_balanced $first $second {*}$span]} {
      set ok 0
      break
    }
  }
  if {!$ok} continue
  set last [expr {$second + ($count - 1) * $m6_pitch}]
  set skew [expr {abs(($first - $core_low) - ($core_high - $last))}]
  if {$best_skew eq "" || $skew < $best_skew} {
    set m6_first $first
    set best_skew $skew
  }
}
if {$m6_first eq ""} {
  error "grid: no M6 offset balances the ties over every SRAM"
}
puts [format "grid: first M6 tie at %.3f um, VSS tie %.3f um north of each VDD tie" $m6_first $tie_step]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offsets count from the core edge to the first strap's centre. The VDD
# centres lie on tracks, and VSS follows half a pitch on.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {$m5_first - $core_margin}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$tie_step - $m6_width}] -offset [expr {$m6_first - $core_margin}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset [expr {$m7_first - $core_margin}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m67_cut_pitch $m67_cut_pitch]

# SRAM rails on M4, reached by the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Strap ends past the last via are kept, since the M7 ones are the supply pins.
pdngen -dont_add_pins -skip_trim

# supply pins at the north and south ends of the M7 straps only
set top [[$block getDieArea] yMax]
set depth [expr {round($m7_width * [$block getDbUnitsPerMicron])}]
set m7 [[ord::get_db_tech] findLayer M7]

proc add_pin {bterm layer x0 y0 x1 y1} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} continue
      if {[$box yMin] == 0} {
        add_pin $bterm $m7 [$box xMin] 0 [$box xMax] $depth
        incr ends
      }
      if {[$box yMax] == $top} {
        add_pin $bterm $m7 [$box xMin] [expr {$top - $depth}] [$box xMax] $top
        incr ends
      }
    }
  }
  puts "supply pins: $net_name has $ends M7 strap ends on the north and south edges"
}

file mkdir $::env(BUILD_DIR)/grid
write_db $::env(BUILD_DIR)/grid/$design.odb
write_def $::env(BUILD_DIR)/grid/$design.def
