source flow/read_libraries.tcl
read_db $::env(ECO_START)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
source flow/repair_settings.tcl

# the released layout's parasitics; a net that the patch changes loses its own and is taken without wire
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
remove_fillers

# the released routes as the global router's start, so that only the nets that the patch changes are
# routed again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# the released cells, held where they are; a cell that the patch removes leaves this list
set released {}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set released [$inst getName] [$inst getLocation]
  }
}

# the pins of every routed net, so that each net whose pins change is routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set routed_pins {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# the patch: new cells and nets, rewired pins and removed gates
set new_cells {}
set new_flops {}
set touched_nets {}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}
proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: pin $inst_name/$pin not found"
  }
  return $iterm
}
proc eco_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block $name
  }
  dict set ::touched_nets $name 1
}
proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $::block $master $name
  lappend ::new_cells $name
}
proc eco_connect {inst_name pin net_name} {
  [find_iterm $inst_name $pin] connect [find_net $net_name]
  dict set ::touched_nets $net_name 1
}
proc eco_disconnect {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  dict set ::touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
}
proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set ::touched_nets [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
  dict unset ::released $name
}
proc eco_flop {name siblings} {
  lappend ::new_flops $name $siblings
}
source $::env(ECO_PATCH)

# nets that the removed gates left without a pin
set removed_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr removed_nets
  }
}
puts "eco: [llength $new_cells] cells added, [expr {[llength $new_flops] / 2}] of them flops with their own clock and scan, $removed_nets nets removed"

# new cells start at the mean of the placed cells that they share a net with, new neighbours included,
# over a few rounds; clock, scan enable and wide nets say nothing of where a cell belongs
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked] || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      continue
    }
    foreach other $pins {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}
proc spread {names} {
  for {set round 0} {$round < 20} {incr round} {
    foreach name $names {
      set inst [$::block findInst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [neighbours $inst] {
        if {[string match *dbBTerm* $other]} {
          set box [$other getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lassign [$other getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count > 0} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      }
    }
  }
}
set core [$block getCoreArea]
foreach name $new_cells {
  set inst [$block findInst $name]
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
spread $new_cells

# each new flop beside the nearest register that shares its clock, on that register's leaf clock net
# and scan enable, and in its chain just ahead of it, since the tree was balanced for the released
# sinks; a synchronizer stage is never taken, so that no chain reaches one from a new flop
set flop_names {}
foreach {name siblings} $new_flops {
  set inst [find_inst $name]
  lappend flop_names $name
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach sibling $siblings {
    if {[string match *meta* $sibling] || [string match *_sync.* $sibling]} {
      continue
    }
    set other [find_inst $sibling]
    if {[$other findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "eco: no register to take the clock and chain of $name from"
  }
  $inst setLocation {*}[$nearest getLocation]
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set chain_net [[$nearest findITerm SI] getNet]
  [$inst findITerm SI] connect $chain_net
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  puts "eco: $name on [[[$inst findITerm CLK] getNet] getName] ahead of [$nearest getName]"
}

# the other new cells once more, between the flops' places and the released cells
set logic_cells {}
foreach name $new_cells {
  if {$name ni $flop_names} {
    lappend logic_cells $name
  }
}
spread $logic_cells

# legal places for the new cells alone
proc hold_released {status} {
  foreach name [dict keys $::released] {
    [$::block findInst $name] setPlacementStatus $status
  }
}
# repair may shift a held cell to make room beside it; each goes back to its place, and the new cells
# find room around them
proc place_new_cells {} {
  foreach name [dict keys $::released] {
    set inst [$::block findInst $name]
    if {[$inst getLocation] ne [dict get $::released $name]} {
      $inst setLocation {*}[dict get $::released $name]
    }
  }
  hold_released LOCKED
  detailed_placement
  hold_released PLACED
  set moved {}
  foreach name [dict keys $::released] {
    if {[[$::block findInst $name] getLocation] ne [dict get $::released $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "eco: [llength $moved] released cells moved: [lrange $moved 0 9]"
  }
}
place_new_cells

# slew, load and setup of the new logic, with every released cell and every net that the patch left as
# it was held as it is
proc changed_net {net} {
  set name [$net getName]
  return [expr {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne [net_pins $net]}]
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![changed_net $net]} {
    lappend held_nets [$net getName]
  }
}
foreach name [dict keys $released] {
  set_dont_touch [sta::db_inst_to_sta [$block findInst $name]]
}
foreach name $held_nets {
  set_dont_touch [sta::find_net $name]
}
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
foreach name [dict keys $released] {
  unset_dont_touch [sta::db_inst_to_sta [$block findInst $name]]
}
foreach name $held_nets {
  unset_dont_touch [sta::find_net $name]
}
place_new_cells

# hold at the patch's own endpoints, on the released parasitics with the changed nets estimated; delay
# cells go in front of each endpoint that misses, and no released path is repaired
proc sta_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta [$iterm getInst]]] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "eco: no timing pin for [[$iterm getInst] getName]/$name"
}
set endpoints {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![changed_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
      lappend endpoints [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
set endpoints [lsort -unique $endpoints]
set hold_target [expr {$::env(HOLD_MARGIN) + $::env(ECO_HOLD_ROUTING)}]
set delay_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0]
set padded 0
set endpoint_pins {}
foreach endpoint $endpoints {
  lassign $endpoint inst_name pin_name
  for {set step 0} {$step < 6} {incr step} {
    set iterm [find_iterm $inst_name $pin_name]
    set slack [get_property [sta_pin $iterm] slack_min]
    if {$slack eq "INF" || $slack >= $hold_target} {
      break
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $iterm] -buffer_name eco_hold -net_name eco_hold_net \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr padded
  }
  set iterm [find_iterm $inst_name $pin_name]
  set slack [get_property [sta_pin $iterm] slack_min]
  if {$slack ne "INF" && $slack < $hold_target} {
    puts "eco: $inst_name/$pin_name still misses its hold target, slack $slack ps"
  }
  lappend endpoint_pins [sta_pin $iterm]
}
puts "eco: [llength $endpoints] endpoints of the patch, $padded delay cells"
place_new_cells

# every net whose pins changed is routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [changed_net $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed"
global_route -end_incremental
check_placement

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -to $endpoint_pins -format full_clock_expanded > $::env(REPORTS_DIR)/eco.setup.rpt
report_checks -path_delay min -to $endpoint_pins -group_path_count 40 -format end > $::env(REPORTS_DIR)/eco.hold.rpt
# the cells that the ECO added, for its record and picture
set added [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $added [$inst getName]
  }
}
close $added
write_db $::env(RESULTS_DIR)/7_global_route.odb
