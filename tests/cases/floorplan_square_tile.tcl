set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# the outline is sized again as a square, at a utilization that the check accepts
initialize_floorplan -site asap7sc7p5t -utilization 60 -aspect_ratio 1.0 -core_space 1.08
write_def $::env(BAD_DEF)
