set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# the core is drawn out to the grade's outline, so the placed cells fill too little of it (about 56%)
initialize_floorplan -site asap7sc7p5t -die_area {0 0 45.792 89.64} -core_area {0 0 45.792 89.64}
write_def $::env(BAD_DEF)
