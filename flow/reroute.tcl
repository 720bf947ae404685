# Nets that an ECO sends back to the router

# cells and net pins as routed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc signal_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# A net whose pins changed, or that meets a cell that is new, resized or
# moved, loses its wires, so that the router takes it up again from the
# incremental global route. Returns the number of changed cells and the nets.
proc unroute_changed {cells_before pins_before} {
  set block [ord::get_db_block]
  set changed 0
  set rerouted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set rerouted $name $net
    }
  }
  foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [list $changed $rerouted]
}
