# Hand-off views of one layout (VIEW_DATABASE) at one corner (VIEW_CORNER),
# named VIEW_CELL

source $::env(FLOW_DIR)/config.tcl
set timing_corners [dict create]
foreach corner $::env(VIEW_CORNER) {
  dict set timing_corners $corner $corner
}
source $::env(FLOW_DIR)/load.tcl
read_db $::env(VIEW_DATABASE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# cell name
# The writers name the design after its module, so the macro, the SDC's
# current design and the SPEF design are renamed after writing. The
# derivative's cell name is not its module's, which keeps the two levels apart
# in a library or a GDS merge.
set view_cell $::env(VIEW_CELL)

# abstract
# Every layer that the block uses is closed over the whole die, so the top
# reaches the block at its pins alone. The writer closes the threshold
# implants as well, and only M1 to M7 are kept.
if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT)} {
  set lef_file $views_dir/$view_cell.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set routing_layers {M1 M2 M3 M4 M5 M6 M7}
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set keep 1
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line - layer]} {
      set keep [expr {$layer in $routing_layers}]
    }
    if {[regexp {^(MACRO|END) (\S+)$} $line - keyword name] && $name eq $design} {
      set line "$keyword $view_cell"
    }
    if {$keep} {
      lappend kept $line
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  exit
}

# functional constraints as numbers
# The port budgets name the register clock pin nearest the mean arrival at
# every loaded corner, so the top can read them without the helper that
# chose the pin.
if {[info exists ::env(VIEW_CONSTRAINTS)] && $::env(VIEW_CONSTRAINTS)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set sdc_file $views_dir/$view_cell.sdc
  write_sdc -no_timestamp $sdc_file
  set channel [open $sdc_file]
  fconfigure $channel -translation binary
  set constraints [read $channel]
  close $channel
  regsub -line {^current_design \S+$} $constraints "current_design $view_cell" constraints
  set channel [open $sdc_file w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $constraints
  close $channel
  exit
}

# layout timing at one corner, on the handed-off wires
# The figures are those that the corner's model gives at ideal port slews.
# Arrivals along a path count from its launching edge, so each input is
# timed from its own arrival and each output from that edge.
if {[info exists ::env(VIEW_LAYOUT_TIMING)] && $::env(VIEW_LAYOUT_TIMING)} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  # The handed-off SPEF is read as it is. Where its design is the derivative's
  # cell name, the reader warns that the name is not the block's and still
  # annotates every net.
  read_spef $views_dir/${view_cell}_$corner.spef
  set figures [open $::env(VIEW_FIGURES) w]

  # input setup and hold, from the port to each capturing register
  # Both are requirements at the port, so the worst is the largest.
  proc worst_input_requirement {bound ports} {
    set worst {}
    foreach port $ports {
      foreach path_end [find_timing_paths -from $port -path_delay $bound -group_path_count 20 -endpoint_path_count 1] {
        if {![$path_end is_check] || [$path_end is_output_delay]} continue
        set points [$path_end points]
        set data_delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
        set capture_latency [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
        if {$bound eq "max"} {
          set requirement [expr {1e12 * ($data_delay + [$path_end margin] - $capture_latency)}]
        } else {
          set requirement [expr {1e12 * ($capture_latency + [$path_end margin] - $data_delay)}]
        }
        if {$worst eq "" || $requirement > [lindex $worst 0]} {
          set worst [list $requirement [get_full_name $port] [get_full_name [$path_end target_clk]]]
        }
      }
    }
    return $worst
  }
  set setup [worst_input_requirement max [all_inputs]]
  puts $figures [format "setup %.3f %s %s" {*}$setup]
  puts $figures [format "hold %.3f %s %s" {*}[worst_input_requirement min [all_inputs]]]

  # clock to output, from registers only, latest and earliest
  set outputs [all_outputs]
  foreach {bound sign} {max 1 min -1} {
    set worst_output {}
    foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to $outputs -path_delay $bound \
                        -group_path_count [llength $outputs] -endpoint_path_count 1] {
      set arrival [expr {1e12 * [[lindex [$path_end points] end] arrival]}]
      if {$worst_output eq "" || $sign * $arrival > $sign * [lindex $worst_output 0]} {
        set worst_output [list $arrival [get_full_name [$path_end pin]] [get_full_name [$path_end source_clk]]]
      }
    }
    puts $figures [format "output_$bound %.3f %s %s" {*}$worst_output]
  }

  # input to output, such as a reset through an asynchronous clear to a
  # ready output
  foreach port [all_inputs] {
    foreach bound {max min} {
      foreach path_end [find_timing_paths -from $port -to $outputs -path_delay $bound \
                          -group_path_count [llength $outputs] -endpoint_path_count 1] {
        set points [$path_end points]
        set delay [expr {1e12 * ([[lindex $points end] arrival] - [[lindex $points 0] arrival])}]
        puts $figures [format "through_$bound %.3f %s %s" $delay [get_full_name $port] [get_full_name [$path_end pin]]]
      }
    }
  }

  # clock insertion at the register clock pins, rising edge
  foreach clock {core_clk axil_clk} {
    with_output_to_variable latency {report_clock_latency -clock $clock -digits 3}
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $latency - earliest latest]} {
      error "views: no rising latency of $clock in\n$latency"
    }
    puts $figures "insertion $earliest $latest $clock"
  }

  # port gates on the reset pin, A to Y
  # The late delay, the larger of rise and fall, is written at every corner,
  # because the release comparison lets both clock-to-output bounds of the
  # gated port grow by it.
  if {$pin_reset_gates} {
    foreach port $reset_feed_ports {
      set gate reset_gate_$port
      if {[get_cells -quiet $gate] eq ""} continue
      set edge [get_timing_edges -from [get_pins $gate/A] -to [get_pins $gate/Y]]
      set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      puts $figures [format "gate_delay %.3f %s %s" $delay $port $gate]
    }
  }

  # worst setup input with its gate inputs timed one by one
  # Where one signal reaches two inputs of a gate (core_rst_n on A1 and B1 of
  # an AO33 in the derivative), the model writer adds more for the inputs
  # switching together than the timing here does. The same setup without that
  # addition bounds the difference for the check. It is taken last, because
  # it changes the delays of every later figure.
  if {[info exists ::env(VIEW_SEPARATE_INPUTS)] && $::env(VIEW_SEPARATE_INPUTS) ne ""} {
    source $::env(VIEW_SEPARATE_INPUTS)
    set separate [worst_input_requirement max [get_ports [lindex $setup 1]]]
    puts $figures [format "setup_separate %.3f %s %s" {*}$separate]
  }
  close $figures
  exit
}

# extracted wires
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set spef_file $views_dir/${view_cell}_$corner.spef
write_spef $spef_file.written
set written [open $spef_file.written]
set renamed [open $spef_file w]
fconfigure $written -translation binary
fconfigure $renamed -translation binary
while {[gets $written line] >= 0} {
  set found [regsub {^(\*DESIGN\s+"?)[^"\s]+} $line "\\1$view_cell" line]
  puts $renamed $line
  if {$found} break
}
fcopy $written $renamed
close $written
close $renamed
file delete $spef_file.written

# timing view
# The model writer does not take the setup exception of the pin reset gates,
# so it would give core_rst_n to the two ports the delay through the
# synchronizers' clears. Those clear arcs are cut for the model alone, which
# leaves it the assertion through the port gates that the layout times.
if {$pin_reset_gates} {
  foreach synchronizer $port_synchronizers {
    set_disable_timing -from RESETN -to QN [get_cells $synchronizer.stage2_n*]
  }
}
write_timing_model -corner $corner -library_name ${view_cell}_$corner -cell_name $view_cell \
  $views_dir/${view_cell}_$corner.lib
report_worst_slack -max
report_worst_slack -min
