# Synthesis of willemite_cls at the slow corner (SS, 0.63 V, 100 C)

# The words after the script name override these, as in 'files {rtl/a.sv ..}'.
set option [dict merge {
  files {}
  out build/synth
  defines {}
  include {}
  threads 8
  lef build/platform/asap7_tech_7m.lef
  sdc constraints/func.sdc
  leak_price 0.2
} $argv]
set out [dict get $option out]
set top willemite_cls
file mkdir $out
set_thread_count [dict get $option threads]

# libraries
# LVT comes first and sets the units (ps, fF). The SRAMs come last.
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
set srams {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
foreach master $srams {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach library $libraries {
  read_liberty $library
}

# layout views and wires
# The seven-layer stack and the layout's own wire values, so that the estimate
# sees the wires that the router will draw.
read_lef [dict get $option lef]
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $srams {
  read_lef $platform/lef/$master.lef
}
flow_source flow/rc.tcl

# cells
# The weakest sizes are barred as in the layout. Scan flops and clock gates come
# only from the scan swap and the RTL, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Leakage is priced well above the default (0.04), so that logic stays in LVT
# and RVT and SLVT is left to the paths that need it.
set_layout_estimate -figures [list leak_price [dict get $option leak_price]]

# design
set read_options [list -top $top]
foreach define [dict get $option defines] {
  lappend read_options -define $define
}
foreach folder [dict get $option include] {
  lappend read_options -include $folder
}
read_rtl {*}$read_options {*}[dict get $option files]

# registers
# Every register of the RTL keeps its name and polarity, also a constant or
# duplicate one, so that the sign-off's RTL checks and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Instantiated clock gates stay, also one whose enable turns out constant.
set_dont_touch [get_cells -filter {ref_name =~ ICG*}]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_self_check > $out/self_check.txt

# netlist and reference
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
write_cell_counts -netlist $out/$top.v -top $top $out/counts.txt

# threshold share
# Counted over the standard cells of the netlist, the SRAMs left out.
set count [dict create L 0 R 0 SL 0]
set input [open $out/counts.txt]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> number vt]} {
    dict incr count $vt $number
  }
}
close $input
set cells 0
dict for {vt number} $count {
  incr cells $number
}
set output [open $out/vt_share.txt w]
foreach vt {L R SL} {
  puts $output [format "%-3s %7d %5.1f%%" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}]]
}
close $output

# eqcheck job, run from the folder above the netlist's
# Where the reference holds x or undriven bits, any value of the netlist may
# stand there.
set golden_x free
set input [open $out/reference.findings]
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} [read $input]]} {
  set golden_x dont_care
}
close $input
set folder [file tail $out]
set quoted [lmap library $libraries { format '%s' $library }]
set job [open $out/eqcheck.yaml w]
puts $job "input_paths:"
puts $job "  - \['$folder/reference.v', '$folder/reference.v.boxes'\]"
puts $job "  - \['$folder/$top.v', '$folder/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'axil_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$folder/stages'\]"
puts $job "threads: [dict get $option threads]"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$folder/eqcheck.json'"
close $job
