set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# the outline is sized again for 50% at the same aspect, so the placed cells fill too little of it
initialize_floorplan -site asap7sc7p5t -utilization 50 -aspect_ratio 2.0 -core_space 1.08
write_def $::env(BAD_DEF)
