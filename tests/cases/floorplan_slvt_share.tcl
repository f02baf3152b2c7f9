set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# every third cell with an SLVT twin of the same size takes it, about a third of the tile
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {![regexp {^(.*)_(R|L)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin ne "NULL" && [incr count] % 3 == 0} {
    $inst swapMaster $twin
  }
}
write_def $::env(BAD_DEF)
