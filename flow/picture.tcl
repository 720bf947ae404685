# Layout picture of a stage's DEF

source $::env(FLOW_DIR)/config.tcl

read_lef $::env(TECH_LEF)
foreach vt $cell_vts {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $::env(PLATFORM_DIR)/lef/$master.lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE)/$design.def

# supply straps hidden, or they cover the cells
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
