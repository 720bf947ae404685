# Port gates on the reset pin, for placement and for the release 1.2 ECO

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_register {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]}
}

# 1 or 0, the level of a net while the reset pin is high, where the net is
# the reset pin's through buffers and inverters, or nothing
proc reset_level {net reset_net} {
  set inversions 0
  for {set hops 0} {$hops < 8} {incr hops} {
    if {$net eq $reset_net} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Synthesis merges the pin's own gate with the synchronizer's test bypass,
# which leaves core_rst_n three gates from the port. The gated net (the port's
# own net, or the net into its output buffer) gets an AND with the reset as
# its last gate, whose second input is gate_reset_net (the pin's net, or a
# buffer of it). In the cone that only this net reads, every other input that
# the reset pin drives through buffers and inverters is tied to its value with
# the reset high. That keeps the function, since the net ANDed with the reset
# only takes the cone's value while the reset is high. A placed cone gets the
# new cells at its last gate. Returns the gate and the nets that the tied
# inputs were taken from.
proc add_pin_reset_gate {port_name gated_net reset_net gate_reset_net master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set last_gate [driver_of $gated_net]
  set placed [expr {[$last_gate getPlacementStatus] ne "NONE"}]
  set gate_net [odb::dbNet_create $block reset_gate_net_$port_name]
  foreach iterm [$last_gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $gated_net} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster $master] reset_gate_$port_name]
  [$gate findITerm A] connect $gate_net
  [$gate findITerm B] connect $gate_reset_net
  [$gate findITerm Y] connect $gated_net
  if {$placed} {
    $gate setLocation {*}[$last_gate getLocation]
    $gate setPlacementStatus PLACED
  }

  set tied 0
  set released {}
  set nets [list $gate_net]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {$driver eq "NULL" || [is_register $driver] || $sinks != 1 || [llength [$net getBTerms]]} continue
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set level_high [reset_level [$input getNet] $reset_net]
        if {$level_high eq ""} {
          lappend next [$input getNet]
          continue
        }
        set tie_master [expr {$level_high ? $::tie_high_master : $::tie_low_master}]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] reset_tie_${port_name}_$tied]
        set tie_net [odb::dbNet_create $block reset_tie_net_${port_name}_$tied]
        [$tie findITerm [expr {$level_high ? "H" : "L"}]] connect $tie_net
        lappend released [$input getNet]
        $input disconnect
        $input connect $tie_net
        if {$placed} {
          $tie setLocation {*}[$driver getLocation]
          $tie setPlacementStatus PLACED
        }
        incr tied
      }
    }
    set nets $next
  }
  puts "reset gate: $port_name closed by [$gate getName] on core_rst_n, $tied reset inputs of its cone tied"
  list $gate $released
}
