# Strap positions of the power grid

# A rail's straps on a layer stand at first + k * pitch (centres, die
# coordinates in um), and the other rail's half a pitch on. These give the
# number of a rail's straps that lie wholly over [low, high], and whether any
# strap of the rail lies partly over it, within a margin.
proc straps_over {first pitch width low high} {
  set count 0
  set k [expr {int(ceil(($low + $width / 2 - $first) / $pitch - 1e-9))}]
  while {$first + $k * $pitch + $width / 2 <= $high + 1e-9} {
    incr count
    incr k
  }
  return $count
}

proc strap_crosses {first pitch width low high margin} {
  foreach edge [list $low $high] {
    set k [expr {round(($edge - $first) / $pitch)}]
    foreach step {-1 0 1} {
      set centre [expr {$first + ($k + $step) * $pitch}]
      if {abs($centre - $edge) < $width / 2 + $margin} {
        return 1
      }
    }
  }
  return 0
}

# Both rails have the same number of straps over [low, high], and none
# crosses its ends.
proc straps_balanced {first pitch width low high margin} {
  set second [expr {$first + $pitch / 2}]
  if {[strap_crosses $first $pitch $width $low $high $margin] || [strap_crosses $second $pitch $width $low $high $margin]} {
    return 0
  }
  expr {[straps_over $first $pitch $width $low $high] == [straps_over $second $pitch $width $low $high]}
}

# The M6 ties of the two rails, starting at first and second, lie over
# [low, high] in equal numbers, and none crosses its ends.
proc ties_balanced {first second low high} {
  foreach start [list $first $second] {
    if {[strap_crosses $start $::m6_pitch $::m6_width $low $high $::strap_margin]} {
      return 0
    }
  }
  expr {[straps_over $first $::m6_pitch $::m6_width $low $high] == [straps_over $second $::m6_pitch $::m6_width $low $high]}
}
