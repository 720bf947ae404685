# Libraries of every stage, at the slow corner

set platform $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}

foreach vt $library_vts {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
