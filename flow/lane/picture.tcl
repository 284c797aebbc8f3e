# Picture of the routed lane

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(LANE_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LANE_DIR)/6_final.def

save_image -width 240 $::env(LANE_DIR)/lane.png
