# laypnr's own settings for the stages from the clock tree on

# The repairs would otherwise buffer reset nets and SRAM inputs against
# crosstalk, which no sign-off limit asks for and which crowds the routes.
set_signoff_parts -noise_cures 0

# A level that sets close_reachable has each repair close every end within
# reach, not only go by the worst one.
if {[info exists close_reachable] && $close_reachable} {
  set_opt_config -close_reachable 1
}

# A level that sets untimed_clock_tree has its tree built without looking at
# the data paths: at 833 ps the timed tree came out about 46 ps later.
if {[info exists untimed_clock_tree] && $untimed_clock_tree} {
  lappend clock_tree_options -no_timing
}
