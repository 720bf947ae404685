# Trim of the core_clk tree's root to a mean arrival at the slow corner. The
# stage that sources this file defines estimate_parasitics_now.

proc core_clock_mean {} {
  mean_arrival [register_clock_pins core_clk] [lindex [dict keys $::corners] 0]
}

# the buffers that the port drives, then the ones that those drive, and so
# on for LEVELS levels of the trunk
proc trunk_levels {levels} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm core_clk] getNet]]
  set trunk {}
  for {set level 0} {$level < $levels && [llength $nets]} {incr level} {
    set buffers {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend buffers $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    lappend trunk $buffers
    set nets $next
  }
  return $trunk
}

proc swap_threshold {buffers from to} {
  foreach buffer $buffers {
    set master [[$buffer getMaster] getName]
    if {[string match *_$from $master]} {
      replace_cell [$buffer getName] [regsub "_$from\$" $master "_$to"]
    }
  }
}

# An early tree gets delay buffers at its root, one step each, and the
# remainder is taken by moving one of them to RVT (later) or SLVT (earlier).
# A late tree has the levels of its trunk moved to SLVT from the root down,
# each kept only while it brings the mean nearer the target.
proc trim_core_clock {target tolerance step} {
  set block [ord::get_db_block]
  set start [core_clock_mean]
  set gap [expr {$target - $start}]
  set added {}
  if {$gap > $tolerance} {
    set count [expr {max(1, round($gap / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set root [[[$block findBTerm core_clk] getNet] getName]
      set buffer [insert_buffer -net $root -buffer_cell $::clock_delay_buffer \
        -buffer_name core_clk_delay -net_name core_clk_delay]
      if {[catch {get_full_name $buffer} name]} {
        set name [$buffer getName]
      }
      lappend added $name
    }
    estimate_parasitics_now
    foreach buffer [lmap name $added {$block findInst $name}] {
      set miss [expr {$target - [core_clock_mean]}]
      if {abs($miss) <= $tolerance} break
      set to [expr {$miss > 0 ? "R" : "SL"}]
      swap_threshold [list $buffer] L $to
      estimate_parasitics_now
      if {abs($target - [core_clock_mean]) >= abs($miss)} {
        swap_threshold [list $buffer] $to L
        estimate_parasitics_now
        break
      }
    }
  } elseif {$gap < -$tolerance} {
    foreach level [trunk_levels 3] {
      set miss [expr {$target - [core_clock_mean]}]
      if {abs($miss) <= $tolerance} break
      swap_threshold $level L SL
      estimate_parasitics_now
      if {abs($target - [core_clock_mean]) >= abs($miss)} {
        swap_threshold $level SL L
        estimate_parasitics_now
        break
      }
    }
  }
  puts [format "core_clk: mean %.1f to %.1f ps against %.1f, %d delay buffers at the root" \
    $start [core_clock_mean] $target [llength $added]]
}
