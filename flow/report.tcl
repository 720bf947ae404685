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
        set time [rise_arrival [get_pins [$inst getName]/clk] $corner]
        if {$time ne ""} {
          lappend srams [format %.1f $time]
        }
      }
    }
    if {[llength $srams]} {
      puts "$stage $corner SRAM clocks: [lsort -real $srams] ps"
    }
  }
}

# Worst setup slack at the slow corner and hold slack at the fast one, by
# port group, as the flow's timer reads the budgets
set port_groups {
  stream_inputs {from {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid}}
  s_axis_tready {to s_axis_tready}
  result_ready {from result_ready}
  result_data {to result_data*}
  result_valid {to result_valid}
  axil_inputs {from {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}}
  axil_outputs {to {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}}
  resets {from {core_rst_n axil_rst_n}}
  scan_in {from scan_in*}
  scan_out {to scan_out*}
}

proc report_port_groups {stage} {
  foreach {group selection} $::port_groups {
    lassign $selection side pattern
    set slacks {}
    foreach {delay corner} [list max [lindex [dict keys $::corners] 0] min [lindex [dict keys $::corners] end]] {
      set worst ""
      foreach path [find_timing_paths -$side [get_ports $pattern] -path_delay $delay -scene $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    puts [format "%s ports %-14s setup %s ps, hold %s ps" $stage $group {*}$slacks]
  }
}

# Reset window: the assertion of core_rst_n to the ready and valid ports
# (setup, as the flow's timer reads the budgets, from the early clock arrival
# at the reference pin), removal and recovery at the clears of the port
# synchronizers, and the lead of axil_clk on the core_clk mean arrival, at
# every corner
proc report_reset_window {stage} {
  set core_pins [register_clock_pins core_clk]
  set axil_pins [register_clock_pins axil_clk]
  foreach corner [dict keys $::corners] {
    foreach port $::reset_feed_ports {
      set worst ""
      foreach path [find_timing_paths -from [get_ports core_rst_n] -to [get_ports $port] -path_delay max -scene $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "%s window %s setup core_rst_n to %s %s ps" $stage $corner $port \
        [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
    }
    foreach synchronizer $::port_synchronizers {
      foreach {check delay} {removal min recovery max} {
        set worst ""
        foreach path [find_timing_paths -to [get_pins $synchronizer.*/RESETN] -path_delay $delay -scene $corner -group_path_count 4] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        puts [format "%s window %s %s %s %s ps" $stage $corner $check $synchronizer \
          [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
      }
    }
    puts [format "%s window %s lead axil_clk %.1f ps" $stage $corner \
      [expr {[mean_arrival $core_pins $corner] - [mean_arrival $axil_pins $corner]}]]
  }

  # With pin reset gates, the value that the timer's constant propagation
  # gives each port with core_rst_n held at 0 (0, 1 or X)
  if {$::pin_reset_gates} {
    set_case_analysis 0 [get_ports core_rst_n]
    foreach port $::reset_feed_ports {
      set driver [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
      puts "$stage window closed $port at core_rst_n 0: [sta::pin_sim_logic_value $driver]"
    }
    unset_case_analysis [get_ports core_rst_n]
  }
}
