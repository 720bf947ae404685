# Libraries of every stage, at the slow corner, or at each corner of
# timing_corners where a stage sets it

set platform $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

proc library_files {process} {
  set files {}
  foreach vt $::library_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach master $::sram_masters {
    lappend files $::platform/lib/NLDM/$master.lib
  }
  return $files
}

if {[info exists timing_corners]} {
  define_corners {*}[dict keys $timing_corners]
  dict for {corner process} $timing_corners {
    foreach file [library_files $process] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [library_files SS] {
    read_liberty $file
  }
}
