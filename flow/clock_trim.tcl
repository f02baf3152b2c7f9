source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/10_fill.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
set block [ord::get_db_block]

# late arrivals of the rising clock at the registers, clock gates left out
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}
proc register_latency {} {
  set arrivals [register_arrivals]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc register_spread {} {
  set arrivals [lsort -real [register_arrivals]]
  expr {[lindex $arrivals end] - [lindex $arrivals 0]}
}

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
    if {[string match clkbuf* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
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

# the released tile's mean at this corner, from the reference that the insertion-delay check compares with
set target ""
set file [open $::env(CLOCK_LATENCY_REFERENCE)]
foreach line [split [read $file] \n] {
  if {[regexp "^$corner registers late count \\d+ mean (\[0-9.\]+) " $line -> mean]} {
    set target $mean
  }
}
close $file
if {$target eq ""} {
  error "no late mean of the registers at $corner in $::env(CLOCK_LATENCY_REFERENCE)"
}

# the routed tree on its extraction, as its timing view reads it; a cell changed in place keeps its
# nets' parasitics, so the choices below are timed on the extraction itself
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/10_trim.before.spef
foreach each $corners {
  read_spef -corner $each $::env(RESULTS_DIR)/10_trim.before.spef
}
puts [format "clock trim: registers' mean at %s %.1f ps, spread %.1f ps" $corner [register_latency] [register_spread]]

set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters [[$inst getMaster] getName] 1
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
set changed {}

# the top's tree is balanced to the released tile, so the mean is brought back to the released tile's
# first by the root's loads, all to one cell, then by the root's size and threshold, then by one buffer
# ahead of the root; the root answers to the slew at the clock pin, and a buffer ahead of it answers
# less, which bends the timing view's clock-tree rows, so the root and its loads are taken wherever they
# come within the wider tolerance
set shortfall [expr {$target - [register_latency]}]
puts [format "clock trim: registers' mean %.1f ps short of the released tile's %.1f ps" $shortfall $target]
if {abs($shortfall) > $::env(CLOCK_TRIM_TOLERANCE)} {
  set port_net [[$block findBTerm [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    error "the clock port drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set root_cell [[$root getMaster] getName]
  lassign [$root getLocation] root_x root_y
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set row_height [[$root getMaster] getHeight]

  # the buffers that the root drives, all to one cell, on the extraction: the root and the slew that it
  # answers to stay as they are
  set before [register_latency]
  set choices {}
  set first_level {}
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend first_level [list [$iterm getInst] [[$iterm getInst] getMaster]]
    }
  }
  foreach cell $::env(CLOCK_TRIM_FIRST_CELLS) {
    foreach entry $first_level {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $cell]
    }
    lappend choices [list first $cell [expr {[register_latency] - $before}]]
  }
  foreach entry $first_level {
    [lindex $entry 0] swapMaster [lindex $entry 1]
  }

  # the root alone on the extraction
  foreach cell [concat $root_cell $::env(CLOCK_TRIM_ROOT_CELLS)] {
    $root swapMaster [[ord::get_db] findMaster $cell]
    lappend choices [list {} $cell [expr {[register_latency] - $before}]]
  }
  $root swapMaster [[ord::get_db] findMaster $root_cell]

  # a buffer ahead of it on estimated wires, which differ from the extraction only on the two short nets
  # around the new buffer
  estimate_parasitics -placement
  set estimated [register_latency]
  insert_buffer -net [$port_net getName] -buffer_cell [lindex $::env(CLOCK_TRIM_CELLS) 0] -buffer_name clock_trim \
    -net_name clock_trim -location [list [expr {$root_x / $dbu}] [expr {($root_y - $row_height) / $dbu}]]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {$buffer eq $root} {
    error "no buffer stands between the clock port and [$root getName]"
  }
  foreach cell $::env(CLOCK_TRIM_CELLS) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    foreach each [concat $root_cell $::env(CLOCK_TRIM_ROOT_CELLS)] {
      $root swapMaster [[ord::get_db] findMaster $each]
      estimate_parasitics -placement
      lappend choices [list $cell $each [expr {[register_latency] - $estimated}]]
    }
  }

  set best ""
  set best_error 1e18
  foreach choice $choices {
    lassign $choice cell each added
    set error [expr {abs($added - $shortfall)}]
    if {$cell eq "first"} {
      puts [format "clock trim: the root's loads as %s add %+.1f ps" $each $added]
    } else {
      puts [format "clock trim: %s root %s adds %+.1f ps" [expr {$cell eq "" ? "no buffer," : "$cell,"}] $each $added]
    }
    if {$cell ne "first" && $best_error <= $::env(CLOCK_TRIM_TOLERANCE)} {
      break
    }
    if {$cell ne "" && $cell ne "first" && $best_error <= $::env(CLOCK_TRIM_ROOT_TOLERANCE)} {
      break
    }
    if {$error < $best_error} {
      set best $choice
      set best_error $error
    }
  }
  lassign $best cell each added
  if {$cell eq "first"} {
    $root swapMaster [[ord::get_db] findMaster $root_cell]
    set trim_net [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $port_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $trim_net
    foreach entry $first_level {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $each]
      if {[lindex $entry 0] ni $changed} {
        lappend changed [lindex $entry 0]
      }
    }
    puts [format "clock trim: the root's %d loads as %s, %+.1f ps against a shortfall of %.1f ps" [llength $first_level] $each \
      $added $shortfall]
  } elseif {$cell eq ""} {
    $root swapMaster [[ord::get_db] findMaster $each]
    set trim_net [[$root findITerm A] getNet]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $port_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $trim_net
    puts [format "clock trim: root %s as %s, %+.1f ps against a shortfall of %.1f ps" [$root getName] $each $added $shortfall]
  } else {
    $root swapMaster [[ord::get_db] findMaster $each]
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    puts [format "clock trim: %s ahead of root %s as %s, %+.1f ps against a shortfall of %.1f ps" $cell [$root getName] \
      $each $added $shortfall]
  }
  if {$root ni $changed} {
    lappend changed $root
  }
}

# back on the extraction for the balance below
foreach each $corners {
  read_spef -corner $each $::env(RESULTS_DIR)/10_trim.before.spef
}

# the routed tree balanced again from the leaves up, as after the tree was built, around the mean brought
# back: each buffer takes the cell that clocks the registers below it nearest to the latest register
# without passing it, then twice a little under it, within the balance's slew aim at the pins it drives
if {[info exists ::env(CLOCK_LEAF_CELLS)] && $::env(CLOCK_LEAF_CELLS) ne ""} {
  set tree_cells [lmap cell $::env(CLOCK_LEAF_CELLS) { [ord::get_db] findMaster $cell }]
  set latest [lindex [lsort -real [register_arrivals]] end]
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
  foreach aim [list $latest [expr {$latest - $::env(CLOCK_BALANCE_PULL)}] [expr {$latest - $::env(CLOCK_BALANCE_PULL)}]] {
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
        set slew 0.0
        foreach pin $loads {
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set arrival 0.0
        foreach pin $registers {
          set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
        }
        if {$slew <= $::env(CLOCK_BALANCE_SLEW) && $arrival <= $aim && $arrival > $best_arrival} {
          set best $master
          set best_arrival $arrival
        }
      }
      $inst swapMaster $best
      if {$best ne $original && $inst ni $changed} {
        lappend changed $inst
      }
    }
  }
  puts [format "clock trim: %d buffers take another cell, spread %.1f ps, mean %.1f ps" [llength $changed] \
    [register_spread] [register_latency]]
}

# a register clocked later can miss hold on a path that met it, at the fast corner above all
if {[llength $changed]} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  source flow/repair_settings.tcl
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # the changed and the new cells legal again, and every net of a cell that changed, moved or is new
  # routed anew
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $changed && [dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
filler_placement [dict keys $fill_masters]
global_connect
check_placement

write_db $::env(RESULTS_DIR)/10_trim.odb
