read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# the last flop of the first chain that the top's own flops end: back from its scan_out port through
# the buffers and inverters
proc chain_tail {port} {
  set net [$port getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
set case_tail ""
foreach bterm [lsort -dictionary [lmap each [$block getBTerms] { $each getName }]] {
  if {[string match scan_out* $bterm] && $case_tail eq ""} {
    set case_tail [chain_tail [$block findBTerm $bterm]]
  }
}
if {$case_tail eq ""} {
  error "no chain ends on a flop of the top's own"
}

# between its output and its loads, a lone buffer and then a buffer that also drives a logic load, as
# repair leaves on a long net
proc new_cell {master name net_in} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}[$::case_tail getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net_in
  set out [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $out
  return $out
}
set output [[$case_tail findITerm QN] getNet]
set loads {}
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
    $iterm disconnect
  }
}
set ports [$output getBTerms]
foreach bterm $ports {
  $bterm disconnect
}
set lone [new_cell BUFx2_ASAP7_75t_R case_lone $output]
set fork [new_cell BUFx2_ASAP7_75t_R case_fork $lone]
foreach iterm $loads {
  $iterm connect $fork
}
foreach bterm $ports {
  $bterm connect $fork
}
new_cell NAND2x1_ASAP7_75t_R case_logic $fork
puts "case: [$case_tail getName] drives case_lone, case_fork and case_logic"

source $::env(REORDER_SCRIPT)

# the logic load stays on the flop that drove it
proc driver_of {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set driver [driver_of [driver_of [driver_of [$block findInst case_logic]]]]
if {$driver ne $case_tail} {
  error "case_logic no longer hangs on [$case_tail getName]"
}
puts "scan reorder case passed: case_logic stays on [$case_tail getName]"
