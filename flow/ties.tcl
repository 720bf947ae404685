# M6 ties of a routed layout: the grid stage's ties laid again, the signal
# nets in their way, and wiring held as special wiring while others route

# Centres of each rail's M6 ties in a grid stage's DEF, in database units
proc def_tie_centres {def_file} {
  set centres [dict create VDD {} VSS {}]
  set net ""
  set file [open $def_file]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp {^SPECIALNETS} $line]} {
      set inside 1
    } elseif {[regexp {^END SPECIALNETS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+)} $line - name]} {
      set net $name
    } elseif {$inside && [regexp {M6 \d+ \+ SHAPE STRIPE \( \d+ (\d+) \) \( \d+ \d+ \)} $line - y]} {
      dict lappend centres $net $y
    }
  }
  close $file
  dict map {net list} $centres {lsort -integer $list}
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

# A rail's M6 ties and the vias to them are removed and drawn again at the
# new centres, with the same x span, width and via columns. Returns the
# number of vias of the new ties.
proc lay_ties {net_name centres} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set half_width [expr {round($::m6_width * [$block getDbUnitsPerMicron] / 2)}]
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
        lappend old_ties $box
      }
    }
  }
  if {$tie_wire eq ""} {
    error "ties: $net_name has no M6 ties"
  }
  foreach box $old_ties {
    odb::dbSBox_destroy $box
  }
  lassign $tie_wire swire x_low x_high shape
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach centre $centres {
    odb::dbSBox_create $swire $m6 $x_low [expr {$centre - $half_width}] $x_high [expr {$centre + $half_width}] $shape
    dict for {column via_shape} $via_columns {
      lassign $via_shape via via_type
      odb::dbSBox_create $swire $via [lindex $column end] $centre $via_type
    }
  }
  expr {[llength $centres] * [dict size $via_columns]}
}

# Signal nets with a wire or via on M6 within the wide-metal spacing of a
# tie centre, and a margin
proc nets_in_tie_way {centres} {
  set block [ord::get_db_block]
  set keep_off [expr {round(($::m6_width / 2 + $::wide_spacing + 0.05) * [$block getDbUnitsPerMicron])}]
  set bands [lmap centre $centres {list [expr {$centre - $keep_off}] [expr {$centre + $keep_off}]}]
  set found {}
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
          lappend found $net
          break
        }
      }
      if {[lindex $found end] eq $net} break
    }
  }
  return $found
}

# The router takes a special net's wiring as fixed and leaves the net alone.
# Each wire segment and via of the net becomes a special shape at the same
# place, and the net is marked special. A special net loses its non-default
# rule, so the segments of a net with one are drawn a unit wider on every
# side on the layers where the rule doubles the spacing. Anything wider than
# the minimum width there takes the wide spacing of 72 nm, so a neighbour
# stays a track further off, as the rule asked.
proc hold_as_special {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set wide [expr {[$net getNonDefaultRule] ne "NULL"}]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin [$net getWire]
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      set layer [$shape getTechLayer]
      set bloat [expr {$wide && [$layer getName] in $::held_rule_layers ? 1 : 0}]
      odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
        [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}] NONE
    }
    incr count
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return $count
}
