# Release 1.5 on the routed layout of release 1.3: the grid stage's paired M6
# ties in place of release 1.0's, and the signal nets in their way routed
# again while the clock wiring is held

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/ties.tcl
set stage_dir $::env(BUILD_DIR)/tie_eco
file mkdir $stage_dir

# A session from the DEF, since held wiring made special in one read from
# the database crashes the router.
read_def $::env(BUILD_DIR)/release13/$design.def
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ties of the level's grid stage
set centres [def_tie_centres $::env(BUILD_DIR)/grid/$design.def]
lassign [dict get $tracks M6] - - - track_pitch
set pair_step [expr {round($m6_pair_tracks * $track_pitch * $dbu)}]
foreach net_name {VDD VSS} {
  if {[llength [dict get $centres $net_name]] != $m6_tie_pairs} {
    error "tie_eco: the grid stage has [llength [dict get $centres $net_name]] $net_name ties, not $m6_tie_pairs"
  }
}
foreach vdd [dict get $centres VDD] vss [dict get $centres VSS] {
  if {$vss - $vdd != $pair_step} {
    error "tie_eco: the VSS tie at $vss is not $m6_pair_tracks tracks north of the VDD tie at $vdd"
  }
}
puts [format "tie_eco: grid stage ties, %d pairs, first VDD tie at %.3f um, VSS %d tracks north" \
  $m6_tie_pairs [expr {double([lindex [dict get $centres VDD] 0]) / $dbu}] $m6_pair_tracks]

foreach net_name {VDD VSS} {
  set old_ties 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        incr old_ties
      }
    }
  }
  set vias [lay_ties $net_name [dict get $centres $net_name]]
  puts "tie_eco: $net_name [llength [dict get $centres $net_name]] M6 ties (release 1.3: $old_ties), $vias vias"
}

# nets in the way
set blocked [nets_in_tie_way [concat {*}[dict values $centres]]]
set blocked_clocks [lmap net $blocked {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
puts "tie_eco: [llength $blocked] signal nets on M6 in the way of the new ties, [llength $blocked_clocks] of them clock nets"
set file [open $stage_dir/clock_nets_rerouted.txt w]
puts $file [join [lsort $blocked_clocks] \n]
close $file

# Every other clock net is held, and its wiring is spliced back from release
# 1.3's DEF afterwards. The tree's trunk nets have a rule of double spacing,
# which the held shapes keep on M4 to M7, one track more than the rule on M4
# and M5.
set held_rule_layers {M4 M5 M6 M7}
set held {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $blocked_clocks || [$net getWire] eq "NULL"} continue
  incr held_shapes [hold_as_special $net]
  lappend held [$net getName]
}
puts "tie_eco: [llength $held] clock nets held as special wiring, $held_shapes shapes"
set file [open $stage_dir/clock_nets_held.txt w]
puts $file [join [lsort $held] \n]
close $file

# routing
# Without the routing stage's layer adjustment the global routes crowded the
# parse-graph SRAM's pin edge, and 123 violations were left there.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
foreach net $blocked {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit $route_time_limit
# The held stand-ins are one unit wider than the wiring that the layout
# keeps, and the router's count takes them as wires. The violations that
# touch them are counted apart, and the finished layout is checked again
# once the wiring is spliced back.
set report [open $stage_dir/drc.rpt]
set text [read $report]
close $report
set held_names [dict create]
foreach name $held {
  dict set held_names $name 1
}
set stand_ins 0
set others 0
foreach violation [lrange [split [regsub -all {violation type} $text \x01] \x01] 1 end] {
  set touched 0
  foreach {- net} [regexp -all -inline {net:(\S+)} $violation] {
    if {[dict exists $held_names [string map {\\ {}} $net]]} {
      set touched 1
    }
  }
  if {$touched} {
    incr stand_ins
  } else {
    incr others
  }
}
puts "tie_eco: [expr {$stand_ins + $others}] violations after detailed routing, $stand_ins of them on held stand-ins"

write_def $stage_dir/routed.def
