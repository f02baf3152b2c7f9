set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the east tile column moves 6 um further east, so its channel grows to 12 um
set block [ord::get_db_block]
set shift [expr {6 * [$block getDbUnitsPerMicron]}]
foreach name {u_tile_3 u_tile_7} {
  set tile [$block findInst $name]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {$x + $shift}] $y
  $tile setPlacementStatus FIRM
}

# the cells that the moved tiles and their keep-outs now cover are taken out of the placement, as the
# placer would move them, so that the channel alone is wrong
set halo [$block getDbUnitsPerMicron]
foreach name {u_tile_3 u_tile_7} {
  set keep [[$block findInst $name] getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      $inst setPlacementStatus NONE
    }
  }
}
write_def $::env(BAD_DEF)
