# Scan chains stitched by location, one clock domain each

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A flop belongs to the clock port that its clock pin leads back to, through
# buffers, inverters and clock gates.
proc clock_port {net} {
  set seen {}
  while {$net ne "NULL" && [$net getName] ni $seen} {
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              set source $input
              break
            }
          }
        }
      }
    }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  return ""
}

set domains {}
set ports_of_nets {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $ports_of_nets $key]} {
    dict set ports_of_nets $key [clock_port $clock_net]
  }
  set port [dict get $ports_of_nets $key]
  if {$port eq ""} {
    error "scan: [$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# chains shared out by domain size, at least one each
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}
set shares {}
dict for {port flops} $domains {
  dict set shares $port [expr {max(1, round($scan_chains * [llength $flops] / double($total)))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] != $scan_chains} {
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  set step [expr {[tcl::mathop::+ {*}[dict values $shares]] > $scan_chains ? -1 : 1}]
  dict incr shares $largest $step
  if {[dict get $shares $largest] < 1} {
    error "scan: [dict size $domains] clock domains need more than $scan_chains chains"
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Within a domain the flops are taken in bands across the die, west to east
# and back, and the run is cut into chains of equal length.
set report [open $::env(BUILD_DIR)/place/scan_chains.txt w]
puts $report "# SDFH has only QN, so every flop inverts: a bit leaves chain k inverted when its length is odd."
set chain 0
dict for {port flops} $domains {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int($y / $scan_band_height)}]
    lappend ordered [list [expr {$band % 2 ? -$x : $x}] $band $inst]
  }
  set ordered [lmap entry [lsort -integer -index 1 [lsort -real -index 0 $ordered]] {lindex $entry 2}]
  set count [dict get $shares $port]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $ordered] / $count}]
    set last [expr {($part + 1) * [llength $ordered] / $count - 1}]
    set members [lrange $ordered $first $last]

    # Each chain ends at whichever of its two ends lies nearer the scan pins.
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    set pin_x [[lindex [$pin getBoxes] 0] xMin]
    set pin_y [[lindex [$pin getBoxes] 0] yMin]
    lassign [[lindex $members 0] getLocation] head_x head_y
    lassign [[lindex $members end] getLocation] tail_x tail_y
    if {hypot($head_x - $pin_x, $head_y - $pin_y) < hypot($tail_x - $pin_x, $tail_y - $pin_y)} {
      set members [lreverse $members]
    }

    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # The scan output port leaves its tied net for the last flop's, and the
    # cell that drove only that port goes.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
      }
    }

    puts $report "chain $chain $port [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "scan: chain $chain on $port with [llength $members] flops"
    incr chain
  }
}
close $report

# tie of the unstitched inputs
set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs were left tied"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
