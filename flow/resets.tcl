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
