# Timing summary at each corner, and the clock arrivals that sign-off judges

proc report_corners {stage} {
  foreach corner [dict keys $::corners] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner {*}$figures]
  }
}

# Arrival of a rising clock edge at a pin, midway between early and late.
proc rise_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock pins of the rising-edge registers of a clock, without SRAMs and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property [$pin instance] liberty_cell] name]
    if {$cell in $::sram_masters || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [rise_arrival $pin $corner]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

proc report_clock_arrivals {stage} {
  foreach corner [dict keys $::corners] {
    foreach clock {core_clk axil_clk} {
      set pins [register_clock_pins $clock]
      set times [lmap pin $pins {rise_arrival $pin $corner}]
      set times [lsort -real [lsearch -all -inline -not $times {}]]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%s %s %s: %d registers, arrival %.1f to %.1f, mean %.1f ps" $stage $corner $clock \
        [llength $times] [lindex $times 0] [lindex $times end] $mean]
    }
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] ne "NULL"} {
        lappend srams [format %.1f [rise_arrival [get_pins [$inst getName]/clk] $corner]]
      }
    }
    if {[llength $srams]} {
      puts "$stage $corner SRAM clocks: [lsort -real $srams] ps"
    }
  }
}
