set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# the outline grows by 20 sites and 8 rows, still upright and about 1:2, as a tile sized from a larger
# synthesis would
initialize_floorplan -site asap7sc7p5t -die_area {0 0 46.872 91.8} -core_area {1.08 1.08 45.792 90.72}
write_def $::env(BAD_DEF)
