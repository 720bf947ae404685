# Nets from the reset ports to the clear pins of the synchronizers
#
# The repairs must leave these nets as placement buffered them. Hold padding
# for the removal check would go on the same clear pins that carry the reset
# assertion to the ready ports, which has no delay to spare, and the 100 ps
# floor of the reset ports already covers removal in functional operation.
# Setup repair pads hold too, so the nets are held through every repair.
proc reset_clear_nets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm RESETN] getNet]
    for {set hops 0} {$hops < 16 && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {incr hops} {
      dict set found [$net getName] 1
      if {[llength [$net getBTerms]]} break
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} break
      set net [[lindex $inputs 0] getNet]
    }
  }
  get_nets [dict keys $found]
}

# Nets of the scan enable tree, from scan_en through buffers and inverters
#
# The enable is held at 0 in functional mode, so the timing repair sees no
# constraint on its tree and may merge its buffers past the fanout that
# placement gave them. A level that sets keep_scan_enable_tree holds the tree
# through the repairs as placement built it.
proc scan_enable_nets {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      dict set found [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  dict keys $found
}

# nets that the timing repairs leave as they are
proc held_nets {} {
  set names [lmap net [reset_clear_nets] {get_full_name $net}]
  if {$::keep_scan_enable_tree} {
    lappend names {*}[scan_enable_nets]
  }
  get_nets $names
}

# Slew repair of the scan enable tree with the enable free
#
# The functional constraints hold scan_en at 0, and the timer then gives its
# tree no real slews, so a clock gate that the tree builder moved away from
# its enable buffer is left with a slow edge that sign-off fails. A level
# that sets repair_scan_enable_slew repairs slews once with the enable free,
# before the tree is held, and with the reset nets held.
proc repair_scan_enable_slews {} {
  if {!$::repair_scan_enable_slew} return
  set clears [reset_clear_nets]
  set_dont_touch $clears
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_touch $clears
}
