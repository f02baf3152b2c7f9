set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# the core is drawn wider and shorter inside the grade's outline, at an aspect of 1.8 and a utilization
# that the check accepts
initialize_floorplan -site asap7sc7p5t -die_area {0 0 45.792 89.64} -core_area {0.108 3.78 45.684 85.86}
write_def $::env(BAD_DEF)
