set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# the outline grows by 4 sites and 2 rows, still upright, about 1:2 and at a utilization that the check
# accepts, as a tile sized from a slightly larger synthesis would
initialize_floorplan -site asap7sc7p5t -die_area {0 0 46.008 90.18} -core_area {1.08 1.08 44.928 89.1}
write_def $::env(BAD_DEF)
