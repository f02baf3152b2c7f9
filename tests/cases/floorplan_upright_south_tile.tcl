set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# tile 5 of the south row stands upright, its pins away from the spine
set tile [[ord::get_db_block] findInst u_tile_5]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setLocation $x $y
$tile setPlacementStatus FIRM
write_def $::env(BAD_DEF)
