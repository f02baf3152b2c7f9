set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the east weight SRAM turned in its place, so that its pins face the east edge instead of the channel
# between tile columns 2 and 3
set sram [[ord::get_db_block] findInst u_wbuf_1.u_macro]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setLocation $x $y
$sram setPlacementStatus FIRM
write_def $::env(BAD_DEF)
