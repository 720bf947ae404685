# Scan flops: every plain flop becomes its scan twin, reset synchronizers stay

source $::env(FLOW_DIR)/config.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/grid/$design.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the netlist has no scan_en net"
}

# SI waits on a tie until the chains are stitched after placement.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_master] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# The scan twin has two more pins, so each flop is rebuilt under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> strength vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
  puts "scan: kept $name"
}

global_connect

file mkdir $::env(BUILD_DIR)/scan
write_db $::env(BUILD_DIR)/scan/$design.odb
write_def $::env(BUILD_DIR)/scan/$design.def
