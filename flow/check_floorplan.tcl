set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::micron}
}

# the level's targets: top routing layer, scan chains per clock
if {$level eq "mxu_tile"} {
  set top_layer M6
  set chains_planned {core_clk 4}
} else {
  set top_layer M7
  set chains_planned {core_clk 8 fab_clk 2}
}

# the flow's settings
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "signal routing ends on $top_layer (setting $::env(MAX_ROUTING_LAYER))"
check {$::env(SCAN_CHAINS) eq $chains_planned} "scan chains planned as $chains_planned (setting $::env(SCAN_CHAINS))"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# cells: macros, taps, logic and its low-threshold share
set macros {}
set cell_area 0.0
set cells 0
set low_threshold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr low_threshold
    }
  }
}
set slvt_share [expr {100.0 * $low_threshold / max($cells, 1)}]
check {$slvt_share <= 25.0} "SLVT cells [format %.1f $slvt_share]% of $cells, at most 25%"

# pins by edge and layer
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
        continue
      }
      set edge [edge_of $box]
      if {$level eq "mxu_tile"} {
        set planned south
        set layers {M5}
      } elseif {[string match lnk_in_* $name]} {
        set planned west
        set layers {M4 M6}
      } elseif {[string match lnk_out_* $name]} {
        set planned east
        set layers {M4 M6}
      } else {
        set planned north
        set layers {M5 M7}
      }
      if {$edge ne $planned || $layer ni $layers} {
        lappend misplaced "$name ($edge, $layer)"
      }
    }
  }
}
check {[llength $misplaced] == 0} "signal pins on their planned edges and layers[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# wires of the supply grid within the level's layers
set grid_layers [lsort -unique $supply_layers]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
if {$level eq "mxu_tile"} {
  check {[lsort -unique $supply_layers] eq {M6}} "supply pins on M6 ([lsort -unique $supply_layers])"
  check {$grid_layers eq {M1 M2 M5 M6}} "grid on M1, M2, M5 and M6 ($grid_layers)"
} else {
  check {[lsort $grid_layers] eq {M1 M2 M5 M6 M7 M8 M9}} "grid on M1, M2, M5 to M9 ($grid_layers)"
}

if {$level eq "mxu_tile"} {

  # tile: upright, twice as tall as wide, in the outline that release 1.0 sized at 58%
  set aspect [expr {$core_height / $core_width}]
  set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  check {$aspect >= 1.9 && $aspect <= 2.1} "core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.2f $aspect], upright about 1:2"
  check {abs($die_width - 45.792) < 0.001 && abs($die_height - 89.64) < 0.001} \
    "die [format %.3f $die_width] x [format %.3f $die_height] um, the outline of the 1.125 GHz grade"
  check {$utilization >= 58 && $utilization <= 68} "placed utilization [format %.1f $utilization]%, from 58% plus at most 10 points of taps and repair"
  check {[llength $macros] == 0} "no macros in the tile"

} else {

  # top: die about 230 x 330 um
  check {$die_width <= 250 && $die_height <= 350} "die [format %.1f $die_width] x [format %.1f $die_height] um, about 230 x 330"

  # macros inside the core, on the grid, apart from each other
  set grid [$tech getManufacturingGrid]
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend illegal "[$inst getName] outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend illegal "[$inst getName] off the grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend illegal "[$inst getName] not fixed"
    }
  }
  foreach inst $macros {
    foreach other $macros {
      if {[string compare [$inst getName] [$other getName]] < 0} {
        set a [$inst getBBox]
        set b [$other getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
          lappend illegal "[$inst getName] overlaps [$other getName]"
        }
      }
    }
  }
  check {[llength $illegal] == 0} "macros inside the core, on the grid, fixed and apart[expr {[llength $illegal] ? ": [lrange $illegal 0 4]" : ""}]"

  # every placed macro draws its power in the drop analysis, the tiles' included
  set configs {signoff/mxu_wide_1200.limits.toml signoff/mxu_wide_1200.toml}
  if {[info exists ::env(POWER_CONFIGS)]} {
    set configs $::env(POWER_CONFIGS)
  }
  # a stated power, or a hardened block whose own sign-off run the configuration names
  set powered {}
  set stated {}
  foreach config $configs {
    set stream [open $config]
    set section ""
    set name ""
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*\[\[?([A-Za-z0-9_.]+)\]} $line -> section]} {
        set name ""
      }
      if {[regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        lappend powered $master
        dict set stated $master $milliwatts
      }
      if {$section eq "macro" && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
        continue
      }
      if {$section eq "macro" && $name ne "" && [regexp {^\s*report\s*=} $line]} {
        lappend powered $name
      }
    }
    close $stream
  }
  set unpowered {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master ni $powered && $master ni $unpowered} {
      lappend unpowered $master
    }
  }
  set stated_total 0.0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[dict exists $stated $master]} {
      set stated_total [expr {$stated_total + [dict get $stated $master]}]
    }
  }
  set stated_text [join [lmap master [lsort [dict keys $stated]] {string cat "$master [dict get $stated $master]"}] {, }]
  check {[llength $unpowered] == 0} "every placed macro has a power for the drop analysis[expr {[llength $unpowered] ? ": $unpowered missing" :\
" ($stated_text mW, [format %.2f $stated_total] mW stated in all)"}]"

  # tiles: two rows of four, north row upright, south row mirrored, pins facing the spine
  foreach inst $macros {
    if {[regexp {^u_tile_([0-9]+)$} [$inst getName] -> index]} {
      set tile($index) $inst
    }
  }
  check {[array size tile] == 8} "eight tiles"
  set rows_ok 1
  for {set column 0} {$column < 4} {incr column} {
    set north $tile($column)
    set south $tile([expr {$column + 4}])
    if {[$north getOrient] ne "R0" || [$south getOrient] ne "MX"} {
      set rows_ok 0
    }
    if {[[$north getBBox] xMin] != [[$south getBBox] xMin] || [[$north getBBox] yMin] != [[$tile(0) getBBox] yMin] || [[$south getBBox] yMin] != [[$tile(4) getBBox] yMin]} {
      set rows_ok 0
    }
  }
  check {$rows_ok} "tiles 0 to 3 upright in the north row, 4 to 7 mirrored below them"
  set spine [microns [expr {[[$tile(0) getBBox] yMin] - [[$tile(4) getBBox] yMax]}]]
  check {$spine >= 30 && $spine <= 40} "spine [format %.1f $spine] um between the rows, about 35"
  set widest 0
  for {set column 0} {$column < 3} {incr column} {
    set width [microns [expr {[[$tile([expr {$column + 1}]) getBBox] xMin] - [[$tile($column) getBBox] xMax]}]]
    set widest [expr {max($widest, $width)}]
  }
  check {$widest <= 10} "channels between tile columns at most 10 um ([format %.1f $widest])"

  # SRAMs, the macros other than the tiles, told apart by the registers that take their read data: the
  # weight path's read registers, the feeder's registers, or else the weight sums'
  proc is_register {inst} {
    regexp {^(S?DF|ASYNC_DF|DHL|DLL)} [[$inst getMaster] getName]
  }
  proc plain {name} {
    string map {\\ {}} $name
  }
  proc loads {iterms} {
    set found {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend found $load
          }
        }
      }
    }
    return $found
  }
  # the registers whose data inputs a cell's outputs reach through logic, and the blocks that they reach
  proc data_ends {insts} {
    set registers {}
    set blocks {}
    set seen {}
    set front [loads [concat {*}[lmap inst $insts {$inst getITerms}]]]
    for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach load $front {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          dict set blocks $inst 1
        } elseif {[is_register $inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            dict set registers $inst 1
          }
        } elseif {![dict exists $seen $inst]} {
          dict set seen $inst 1
          lappend next {*}[loads [$inst getITerms]]
        }
      }
      set front $next
    }
    list [dict keys $registers] [dict keys $blocks]
  }
  set tile_names [lmap {index inst} [array get tile] {$inst getName}]
  set weight_srams {}
  set activation_srams {}
  set sum_srams {}
  foreach inst $macros {
    if {[$inst getName] in $tile_names} {
      continue
    }
    set names [lmap register [lindex [data_ends [list $inst]] 0] {plain [$register getName]}]
    if {[llength $names] > 0 && [lsearch -not -glob $names u_weight_path.weight_read_word*] < 0} {
      lappend weight_srams $inst
    } elseif {[llength $names] > 0 && [lsearch -not -glob $names u_feeder.*] < 0} {
      lappend activation_srams $inst
    } else {
      lappend sum_srams $inst
    }
  }
  check {[llength $weight_srams] == 2 && [llength $activation_srams] == 4 && [llength $sum_srams] == 1} \
    "SRAMs by the registers that take their words: 2 weight, 4 activation and 1 weight-sum\
([llength $weight_srams], [llength $activation_srams] and [llength $sum_srams])"

  # the tile columns from west to east, and the middle of the die
  set columns [lsort -integer -index 1 [lmap index {0 1 2 3} {list $index [[$tile($index) getBBox] xMin]}]]
  foreach entry $columns {
    set column_of(u_tile_[lindex $entry 0]) [lsearch -exact $columns $entry]
    set column_of(u_tile_[expr {[lindex $entry 0] + 4}]) [lsearch -exact $columns $entry]
    set column_box([lsearch -exact $columns $entry]) [$tile([lindex $entry 0]) getBBox]
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set band_bottom [[$tile(0) getBBox] yMax]

  # the x of a macro's signal pins, all of which lie on one edge
  proc pin_edge {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
    expr {$sum / max($count, 1)}
  }

  # each weight SRAM over the two tile columns that its words reach, along the north edge, its pin edge in
  # the channel between them and its body on the side away from the die's middle, so that its read outputs
  # lie the same distance from both columns
  set weight_placed {}
  foreach inst $weight_srams {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set stage [list $inst]
    for {set step 0} {$step < 3} {incr step} {
      set stage [lindex [data_ends $stage] 0]
    }
    set reached {}
    foreach target [lindex [data_ends $stage] 1] {
      if {[info exists column_of([$target getName])]} {
        dict set reached $column_of([$target getName]) 1
      }
    }
    set pair [lsort -integer [dict keys $reached]]
    if {[llength $pair] != 2 || [lindex $pair 1] != [lindex $pair 0] + 1} {
      lappend weight_placed "$name feeds tile columns [join $pair {, }], not a pair of neighbours"
      continue
    }
    lassign $pair west east
    set channel_west [$column_box($west) xMax]
    set channel_east [$column_box($east) xMin]
    set edge [pin_edge $inst]
    set expected [expr {($channel_west + $channel_east) / 2 < $middle ? "MY" : "R0"}]
    if {[$box yMin] < $band_bottom || [microns [expr {[$core yMax] - [$box yMax]}]] > 10} {
      lappend weight_placed "$name not along the north edge"
    }
    if {[$box xMin] < [$column_box($west) xMin] || [$box xMax] > [$column_box($east) xMax]} {
      lappend weight_placed "$name not over tile columns $west and $east"
    }
    if {$edge < $channel_west || $edge > $channel_east} {
      lappend weight_placed "$name has its pins at x = [format %.2f [microns $edge]] um, outside the channel\
from [format %.2f [microns $channel_west]] to [format %.2f [microns $channel_east]] um"
    }
    if {[$inst getOrient] ne $expected} {
      lappend weight_placed "$name is [$inst getOrient], planned $expected"
    }
    puts "weight SRAM $name: tile columns $west and $east, [$inst getOrient], pins at x = [format %.2f [microns $edge]] um"
  }
  check {[llength $weight_placed] == 0} "weight SRAMs over their tile column pairs along the north edge, pins in the channel\
between the columns, turned as planned[expr {[llength $weight_placed] ? ": [lrange $weight_placed 0 4]" : ""}]"

  # activation and weight-sum SRAMs at the centre of the band, the activation stacks' pins toward the middle
  set centre_placed {}
  foreach inst [concat $activation_srams $sum_srams] {
    set name [plain [$inst getName]]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] < $band_bottom} {
      lappend centre_placed "$name not in the north band"
    }
    if {[microns [expr {abs($centre - $middle)}]] > 30} {
      lappend centre_placed "$name not at the centre"
    }
    set expected R0
    if {$inst in $activation_srams && $centre < $middle} {
      set expected MY
    }
    if {[$inst getOrient] ne $expected} {
      lappend centre_placed "$name is [$inst getOrient], planned $expected"
    }
  }
  check {[llength $centre_placed] == 0} "activation and weight-sum SRAMs in the north band at the centre, turned as\
planned[expr {[llength $centre_placed] ? ": [lrange $centre_placed 0 4]" : ""}]"

  # keep-outs: no cell over a macro or its halo
  set halo [expr {round(1.0 * $micron)}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
        incr intruders
      }
    }
  }
  check {$intruders == 0} "no cell within 1 um of a macro ($intruders)"
}

# scan: every flop is a scan flop, on a chain of one clock from scan_in to scan_out, at most 1,000 long
proc through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return unknown
}

set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
check {$plain_flops == 0} "every flop has its scan twin ($plain_flops plain)"

set chained {}
set chain_count {}
set chain_faults {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {$end eq ""} {
    set next {}
    foreach load [through_buffers $net] {
      if {[$load getObjectType] == [$bterm getObjectType]} {
        if {[string match scan_out* [$load getName]]} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      } elseif {$length == 0 && [[[$load getInst] getMaster] isBlock]} {
        set end block
      }
    }
    if {$end ne "" || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} {
      lappend chain_faults "chain $index loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $index
    lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end eq "block"} {
    continue
  }
  set clocks [lsort -unique $clocks]
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end' after $length flops"
  }
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index on clocks $clocks"
  }
  if {$length > 1000} {
    lappend chain_faults "chain $index holds $length flops"
  }
  dict incr chain_count [lindex $clocks 0]
}
check {[llength $chain_faults] == 0} "chains from scan_in to scan_out, one clock each, at most 1,000 flops[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 4]" : ""}]"
check {[dict size $chained] == [llength $flops]} "every scan flop on a chain ([dict size $chained] of [llength $flops])"
set counted {}
foreach {clock count} $chains_planned {
  lappend counted $clock [expr {[dict exists $chain_count $clock] ? [dict get $chain_count $clock] : 0}]
}
check {$counted eq $chains_planned} "chains per clock $counted, planned $chains_planned"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
