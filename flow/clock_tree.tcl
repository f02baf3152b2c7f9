source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAMs come off the clock before the tree is built, or the builder puts them on a tree of their own,
# clocked apart from the registers that they face
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set hardened {}
if {[info exists ::env(BLOCK_VIEWS)]} {
  set hardened [lmap stem $::env(BLOCK_VIEWS) { file tail $stem }]
}
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $hardened} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"

# one tree for each clock, sized for the clock-pin slew limit with room for the routed wires
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr none

# the leaf buffers under a net, those that drive registers
proc leaf_buffers {net} {
  set found {}
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[leaf_buffers [$output getNet]]
        }
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      set feeds_register 1
    }
  }
  if {$feeds_register} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# the tree buffers from one buffer up to the root, each with the net at its input
proc tree_path {buffer} {
  set path {}
  set inst $buffer
  while {$inst ne "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    lappend path $inst $net
    set inst "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
  }
  return $path
}

# a chain of the strongest tree buffer from a tap net to a clock pin, one every SRAM_CLOCK_STEP um
set tap_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
proc tap_chain {name iterm tap from extra} {
  set step [expr {round($::env(SRAM_CLOCK_STEP) * $::micron)}]
  lassign $from x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($step)))) + $extra}]
  set cells {}
  set nets {}
  set net $tap
  for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $::block $::tap_master "clock_tap_${name}_$i"]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $i / double($count))}] [expr {round($y0 + ($y1 - $y0) * $i / double($count))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block "clock_tap_${name}_${i}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend cells $inst
    lappend nets $net
  }
  $iterm connect $net
  return [list $cells $nets]
}
proc remove_chain {iterm chain} {
  lassign $chain cells nets
  $iterm disconnect
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# hangs a clock pin from the level of the tree, above a buffer, whose chain reaches the pin nearest to
# a target arrival, with the chain's own slews within the tree's aim; up to SRAM_CLOCK_EXTRA more
# buffers in a chain than its length needs fill the steps between the tree's levels
proc early_tap {iterm buffer target} {
  set inst [$iterm getInst]
  set name [string map {. _ / _ \[ _ \] _} [$inst getName]]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set best ""
  set best_error 1e18
  foreach {level net} [tree_path $buffer] {
    for {set extra 0} {$extra <= $::env(SRAM_CLOCK_EXTRA)} {incr extra} {
      set chain [tap_chain $name $iterm $net [$level getLocation] $extra]
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max]
      foreach each [lrange [lindex $chain 0] 1 end] {
        set slew [expr {max($slew, [get_property [get_pins [$each getName]/A] slew_max])}]
      }
      remove_chain $iterm $chain
      set error [expr {abs($arrival - $target)}]
      if {$slew <= $::env(CTS_MAX_SLEW) && $error < $best_error} {
        set best [list $level $net $extra]
        set best_error $error
      }
    }
  }
  if {$best eq ""} {
    error "[$inst getName]: no tap reaches the clock pin within the slew aim"
  }
  lassign $best level net extra
  set chain [tap_chain $name $iterm $net [$level getLocation] $extra]
  estimate_parasitics -placement
  set arrival [get_property $pin arrival_max_rise]
  puts [format "%s clocked from %s by %d buffers at %.1f ps, target %.1f ps" \
    [$inst getName] [$net getName] [llength [lindex $chain 0]] $arrival $target]
}

estimate_parasitics -placement

# each SRAM's clock pin is hung on its own chain ahead of the registers that launch into its inputs, by
# the lead from their median, so that the inputs take the macro's hold from the clock and not from delay
# cells, but never so early that the SRAM leaves the core clock's spread limit across the hierarchy,
# counted from the latest register with a margin for the routed clock
set sram_pins {}
if {[llength $sram_clocks]} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set earliest_allowed [expr {$latest - $::env(CLOCK_SPREAD_LIMIT) + $::env(SRAM_CLOCK_MARGIN)}]
}
foreach {iterm root} $sram_clocks {
  set sram [[$iterm getInst] getName]
  set launch {}
  foreach start [get_fanin -to [get_pins -filter "direction == input" $sram/*] -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend launch [get_property $start arrival_max_rise]
    }
  }
  set launch [lsort -real $launch]
  set target [expr {max([lindex $launch [expr {[llength $launch] / 2}]] - $::env(SRAM_CLOCK_LEAD), $earliest_allowed)}]

  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e18
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  early_tap $iterm $nearest $target
  lappend sram_pins $sram/[[$iterm getMTerm] getName]
}

# the tree's buffers sized for their load and to its balance, from the leaves up: each takes, of the
# tree's cells, the one that clocks the registers below it nearest to the tree's latest register without
# passing it, within the slew aim at the pins it drives; the builder sizes for the balance of its first
# try, which leaves most buffers a size or two above their load and some branches early
if {[info exists ::env(CLOCK_LEAF_CELLS)] && $::env(CLOCK_LEAF_CELLS) ne ""} {
  set tree_cells [lmap cell $::env(CLOCK_LEAF_CELLS) { [ord::get_db] findMaster $cell }]

  # the driver of a net, and the registers' clock pins below a net, through buffers and clock gates
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf* [$inst getName]] || [string match ICG* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[registers_below [$output getNet]]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    return $found
  }

  estimate_parasitics -placement
  set latest 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }

  # every buffer of the tree but its root, the deepest first
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set depth 0
    set driver [net_driver [[$inst findITerm A] getNet]]
    while {$driver ne ""} {
      incr depth
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set driver [net_driver [$input getNet]]
    }
    if {$depth > 0} {
      lappend buffers [list $depth $inst]
    }
  }
  set resized 0
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    set inst [lindex $entry 1]
    set output [[$inst findITerm Y] getNet]
    set loads [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
    set registers [registers_below $output]
    if {[llength $registers] == 0} {
      continue
    }
    set original [$inst getMaster]
    set best $original
    set best_arrival -1.0
    foreach master [concat [list $original] $tree_cells] {
      $inst swapMaster $master
      estimate_parasitics -placement
      set slew 0.0
      foreach pin $loads {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set arrival 0.0
      foreach pin $registers {
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
      }
      if {$slew <= $::env(CTS_MAX_SLEW) && $arrival <= $latest && $arrival > $best_arrival} {
        set best $master
        set best_arrival $arrival
      }
    }
    $inst swapMaster $best
    if {$best ne $original} {
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "clock tree: $resized of [llength $buffers] buffers take another cell, the latest register at [format %.1f $latest] ps"
}

# scan chains in the order of the clock's leaf nets
source flow/scan_reorder.tcl

detailed_placement
check_placement

# the SRAMs' arrivals once their chains are legal, held to the spread limit
estimate_parasitics -placement
foreach pin $sram_pins {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  puts [format "%s at %.1f ps after placement, the latest register at %.1f ps" $pin $arrival $latest]
  if {$arrival < $earliest_allowed - $::env(SRAM_CLOCK_MARGIN) / 2.0} {
    error [format "%s at %.1f ps is more than %.0f ps before the latest register" $pin $arrival \
      [expr {$::env(CLOCK_SPREAD_LIMIT) - $::env(SRAM_CLOCK_MARGIN) / 2.0}]]
  }
}
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_clock_tree.odb
