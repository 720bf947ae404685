# Timing of the tie ECO's layout on extracted wires, at the slow, typical and
# fast corners, in one mode. TIMING_DEF names the layout, TIMING_MODE the
# mode and TIMING_LABEL the lines' prefix. With TIMING_WRITE set, the clock
# trims are made in func mode and the layout is written as the stage's
# database, DEF and netlist.

source $::env(FLOW_DIR)/config.tcl
set corners {slow SS typical TT fast FF}
set timing_corners $corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/resets.tcl
source $::env(FLOW_DIR)/clock_trim.tcl
set label $::env(TIMING_LABEL)
set stage_dir $::env(BUILD_DIR)/tie_eco

read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
read_sdc constraints/$mode.sdc
source $::env(FLOW_DIR)/rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set slow [lindex [dict keys $corners] 0]
set fast [lindex [dict keys $corners] end]

if {[info exists ::env(TIMING_WRITE)]} {
  set block [ord::get_db_block]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  # Trims move clock buffers to another threshold. Such a buffer keeps its
  # footprint and wires, so the extracted wires stay good and nothing is
  # routed again. Each candidate is timed and taken back, and the best one
  # is kept where it brings the figure nearer its target.
  set thresholds {SL L R}
  proc moved_master {master step} {
    set index [expr {[lsearch $::thresholds [regsub {^.*_} $master {}]] + $step}]
    if {$index < 0 || $index >= [llength $::thresholds]} {
      return ""
    }
    regsub {_[A-Z]+$} $master _[lindex $::thresholds $index]
  }

  proc swap_all {names step} {
    set undo {}
    foreach name $names {
      set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set moved [moved_master $master $step]
      if {$moved eq ""} continue
      replace_cell $name $moved
      lappend undo [list $name $master]
    }
    return $undo
  }

  proc take_back {undo} {
    foreach pair $undo {
      replace_cell {*}$pair
    }
  }

  # candidates: {label names step}; returns the kept label or ""
  proc best_trim {candidates target measure} {
    set best ""
    set best_miss [expr {abs([$measure] - $target)}]
    foreach candidate $candidates {
      lassign $candidate label names step
      set undo [swap_all $names $step]
      if {![llength $undo]} continue
      set miss [expr {abs([$measure] - $target)}]
      take_back $undo
      if {$miss < $best_miss - 0.05} {
        set best $candidate
        set best_miss $miss
      }
    }
    if {$best ne ""} {
      swap_all [lindex $best 1] [lindex $best 2]
    }
    lindex $best 0
  }

  # core_clk root
  # The rerouted trunk nets and the neighbours of the held ones make the
  # registers a few ps later. The root's own buffers are SLVT already, so one
  # level of the trunk below them moves to SLVT, the first level from the root
  # that lands within the tolerance, or else the one that comes nearest. The
  # buffers above an SRAM stay, so that the registers move against the SRAMs
  # and the leads shrink back as well.
  proc core_mean {} {
    mean_arrival $::core_pins $::slow
  }
  proc driver_cell {net} {
    get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  }
  set core_pins [register_clock_pins core_clk]
  set start [core_mean]
  set above_sram {}
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set net [[[$sram findITerm clk] getNet] getName]
    for {set hops 0} {$hops < 32} {incr hops} {
      set cell [driver_cell $net]
      if {$cell eq ""} break
      set master [get_property $cell ref_name]
      if {![regexp {^(BUF|INV|ICG)} $master]} break
      dict set above_sram [get_full_name $cell] 1
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/$input]]]
    }
  }
  set levels {}
  set level [list [get_full_name [get_nets -of_objects [get_ports core_clk]]]]
  for {set depth 0} {$depth < 10 && [llength $level]} {incr depth} {
    set buffers {}
    set next {}
    foreach net $level {
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![string match BUF* [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        lappend next [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
        if {![dict exists $above_sram $name]} {
          lappend buffers $name
        }
      }
    }
    lappend levels [list "level $depth" $buffers -1]
    set level $next
  }
  set kept ""
  if {abs($start - $tie_eco_clock_target) > $tie_eco_clock_tolerance} {
    foreach candidate $levels {
      set undo [swap_all [lindex $candidate 1] -1]
      if {[llength $undo] && abs([core_mean] - $tie_eco_clock_target) <= $tie_eco_clock_tolerance} {
        set kept [lindex $candidate 0]
        break
      }
      take_back $undo
    }
    if {$kept eq ""} {
      set kept [best_trim $levels $tie_eco_clock_target core_mean]
    }
  }
  puts [format "tie_eco: core_clk mean %.1f to %.1f ps at %s against %.1f, %s of the trunk to SLVT" $start [core_mean] \
    $slow $tie_eco_clock_target [expr {$kept eq "" ? "no level" : $kept}]]

  # SRAM clock leads
  # The SRAMs moved less than the registers, so their leads grew. One buffer
  # of an SRAM's branch at a time moves one threshold, later for a lead above
  # the target and earlier below it.
  set core_mean [core_mean]
  foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set sram_pin [get_pins [$sram getName]/clk]
    proc sram_lead {} {
      expr {$::core_mean - [rise_arrival $::sram_pin $::slow]}
    }
    set start [sram_lead]
    set net [[[$sram findITerm clk] getNet] getName]
    set branch {}
    while {1} {
      set cell [driver_cell $net]
      set master [get_property $cell ref_name]
      if {![string match BUF* $master] && ![string match ICG* $master]} break
      if {[string match BUF* $master]} {
        lappend branch [get_full_name $cell]
      }
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/$input]]]
      if {![string match sram_clock* $net]} break
    }
    set moves {}
    for {set round 0} {$round < 4} {incr round} {
      set miss [expr {[sram_lead] - $sram_clock_lead}]
      if {abs($miss) <= $tie_eco_sram_lead_tolerance} break
      set step [expr {$miss > 0 ? 1 : -1}]
      set kept [best_trim [lmap name $branch {list $name [list $name] $step}] $sram_clock_lead sram_lead]
      if {$kept eq ""} break
      lappend moves $kept
    }
    puts [format "tie_eco: SRAM clock lead %s %.1f to %.1f ps at %s, %s" [string map {\\ {}} [$sram getName]] \
      $start [sram_lead] $slow [expr {[llength $moves] ? "moved [join $moves {, }]" : "no buffer moved"}]]
  }

  set file [open $stage_dir/trim_cells.txt w]
  foreach inst [$block getInsts] {
    set was [dict get $masters_before [$inst getName]]
    if {[[$inst getMaster] getName] ne $was} {
      puts $file "[$inst getName] $was [[$inst getMaster] getName]"
      puts "tie_eco: trim cell [$inst getName] $was to [[$inst getMaster] getName]"
    }
  }
  close $file
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  write_verilog $stage_dir/$design.v
}

# The router's own check of the layout, since its count in the routing
# session took the held stand-ins for wires, and the antenna check
if {$mode eq "func"} {
  drt::check_drc -output_file $stage_dir/check_drc_$label.rpt
  set report [open $stage_dir/check_drc_$label.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "$label: $violations violations in the layout"
  check_antennas -report_file $stage_dir/antenna_$label.rpt
}

if {$mode eq "func"} {
  report_corners $label
  report_port_groups $label
  report_reset_window $label
  report_clock_arrivals $label
  foreach corner [dict keys $corners] {
    set mean [mean_arrival [register_clock_pins core_clk] $corner]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      puts [format "%s %s SRAM lead %s %.1f ps" $label $corner [string map {\\ {}} [$inst getName]] \
        [expr {$mean - [rise_arrival [get_pins [$inst getName]/clk] $corner]}]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scene $slow
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scene $fast

  # scan enable tree with the enable free
  # The functional constraints hold scan_en at 0 and give its tree no slews.
  unset_case_analysis [get_ports scan_en]
  set worst 0.0
  set worst_pin ""
  foreach name [scan_enable_nets] {
    foreach pin [get_pins -of_objects [get_nets $name]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "%s scan_en tree: %d nets, worst slew %.1f ps at %s" $label [llength [scan_enable_nets]] $worst $worst_pin]
} else {
  # Shift mode is judged on hold at the slow and fast corners.
  foreach corner [list $slow $fast] {
    set scene [sta::find_scene $corner]
    puts [format "%s %s shift: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -scene $fast
}
