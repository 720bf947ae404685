# M6 and M7 congestion in the regions of the rule vectors

# the global route of flow/congestion.tcl
source $::env(FLOW_DIR)/congestion.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layers {M6 M7}

# SRAMs of the south and north bands
set interval {}
set header {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  if {[string match *u_interval_memory* [$inst getName]]} {
    lappend interval $entry
  } elseif {[string match *u_header_buffer* [$inst getName]]} {
    lappend header $entry
  }
}
if {[llength $interval] < 2 || [llength $header] == 0} {
  error "congestion: [llength $interval] interval and [llength $header] header-buffer SRAMs, too few for the regions"
}
set interval [lsort -integer -index 0 $interval]

# regions
# The south band ends where the rows start again above the interval SRAMs,
# and the middle band where they stop below the header buffer.
set halo_y [expr {round($macro_halo_y * $dbu)}]
set interval_top [tcl::mathfunc::max {*}[lmap entry $interval {lindex $entry 3}]]
set header_bottom [tcl::mathfunc::min {*}[lmap entry $header {lindex $entry 1}]]
set south_top [expr {$interval_top + $halo_y}]
set middle_top [expr {$header_bottom - $halo_y}]

# gaps of the south band, the middle one nearest the die's centre line, and
# the SRAM west of it for the cut
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set channels {}
foreach west [lrange $interval 0 end-1] east [lrange $interval 1 end] {
  lappend channels [list [lindex $west 2] [lindex $east 0] [lindex $west 4]]
}
set middle_channel [lindex [lsort -real -index 0 [lmap channel $channels {
  list [expr {abs(([lindex $channel 0] + [lindex $channel 1]) / 2.0 - $die_centre)}] {*}$channel
}]] 0]
lassign $middle_channel -> channel_west channel_east cut_name
set cut_sram [lindex $interval [lsearch -exact -index 4 $interval $cut_name]]

# The centre is 60 x 30 um on the die's centre line, under the north band.
set centre_width 60.0
set centre_height 30.0
set centre_bottom [expr {$middle_top - round($centre_height * $dbu)}]
if {$centre_bottom <= $south_top} {
  error "congestion: the middle band is [expr {($middle_top - $south_top) / double($dbu)}] um tall, too low for the centre"
}
set half_width [expr {round($centre_width * $dbu / 2)}]

set regions [list \
  die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  south_band [list [$die xMin] [$die yMin] [$die xMax] $south_top] \
  middle_channel [list $channel_west [$die yMin] $channel_east $interval_top] \
  north_of_channels [list [lindex $channels 0 0] $south_top [lindex $channels end 1] $centre_bottom] \
  centre [list [expr {round($die_centre) - $half_width}] $centre_bottom [expr {round($die_centre) + $half_width}] $middle_top]]
set measured [dict keys $regions]
lappend regions middle_band [list [$die xMin] $south_top [$die xMax] $middle_top]
lappend regions cut_sram [lrange $cut_sram 0 3]

# gcells
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
if {$columns < 2 || $rows < 2} {
  error "congestion: the global route left a gcell grid of $columns x $rows"
}

proc gcell_centres {lines end} {
  lmap low $lines high [concat [lrange $lines 1 end] $end] {expr {($low + $high) / 2.0}}
}
set centre_x [gcell_centres $grid_x [$die xMax]]
set centre_y [gcell_centres $grid_y [$die yMax]]

proc gcell_values {grid layer command columns rows} {
  set values {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend values [$grid $command $layer $column $row]
    }
  }
  return $values
}

foreach name $layers {
  set layer [$tech findLayer $name]
  set capacity($name) [gcell_values $grid $layer getCapacity $columns $rows]
  set usage($name) [gcell_values $grid $layer getUsage $columns $rows]
}

# The gcell grid counts the straps, the SRAMs and the adjustment as usage,
# so a route with no net routed gives what is taken before any wire.
suppress_message GRT 280
global_route -allow_congestion -skip_large_fanout_nets 0
set grid [$block getGCellGrid]
if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
  error "congestion: the route with no net routed has another gcell grid"
}
foreach name $layers {
  set taken($name) [gcell_values $grid [$tech findLayer $name] getUsage $columns $rows]
}

# figures
# A gcell's figures on a layer are those of its edge to the next gcell east
# (horizontal layer) or north. The last column or row has no such edge, so
# its capacity is left out, as in the router's own count of resources.
proc indexes_within {centres low high} {
  set inside [lmap centre $centres {expr {$centre >= $low && $centre < $high}}]
  lsearch -all $inside 1
}

set lines {}
lappend lines [format "%-34s %d x %d, %.2f um" gcells $columns $rows [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]]
foreach {region box} $regions {
  lappend lines [format "%-34s %s um" region_$region [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}] " "]]
}
lappend lines [format "%-34s %s" cut_sram [string map {\\ ""} $cut_name]]

foreach region $measured {
  lassign [dict get $regions $region] x0 y0 x1 y1
  set region_columns [indexes_within $centre_x $x0 $x1]
  set region_rows [indexes_within $centre_y $y0 $y1]
  if {$region_columns eq "" || $region_rows eq ""} {
    error "congestion: no gcell in region $region"
  }
  foreach name $layers {
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    set demand 0.0
    set free 0.0
    set over 0.0
    foreach column $region_columns {
      if {$horizontal && $column == $columns - 1} continue
      foreach row $region_rows {
        if {!$horizontal && $row == $rows - 1} continue
        set index [expr {$column * $rows + $row}]
        set used [lindex $usage($name) $index]
        set base [lindex $taken($name) $index]
        set limit [lindex $capacity($name) $index]
        set demand [expr {$demand + $used - $base}]
        set free [expr {$free + $limit - $base}]
        set over [expr {$over + max(0.0, $used - $limit)}]
      }
    }
    if {$free <= 0} {
      error "congestion: no $name capacity left in region $region"
    }
    lappend lines [format "%-34s %.1f%%" ${name}_usage_$region [expr {100.0 * $demand / $free}]]
    lappend lines [format "%-34s %d" ${name}_over_$region [expr {round($over)}]]
  }
}

set out [open $::env(BUILD_DIR)/congestion/global_route.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
