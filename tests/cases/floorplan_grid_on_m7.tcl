set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# the first M6 strap of the power net gets a twin on M7, a layer that the tile must leave to the top
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set power $net
  }
}
foreach swire [$power getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      lappend straps $swire $box
    }
  }
}
lassign $straps swire box
odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
write_def $::env(BAD_DEF)
