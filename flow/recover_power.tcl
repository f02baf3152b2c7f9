source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/7_global_route.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
source flow/repair_settings.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
estimate_parasitics -global_routing
report_worst_slack -max

# the worst setup slack through a cell's outputs at the slow corner
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# the same cell in the next slower threshold: SLVT to LVT, LVT to RVT
proc slower_twin {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[string match *_ASAP7_75t$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}

global_route -start_incremental

# logic off the critical paths moves to slower thresholds, which draw less internal power for each
# transition, the cells with most slack first; a move that leaves the cell under the recovery margin
# is taken back, and the clock network, registers and hold cells stay as repaired
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  if {[string match clkbuf* [$inst getName]] || [string match hold* [$inst getName]] || [$master isSequential]
      || [string match ICG* [$master getName]] || [slower_twin $master] eq "NULL"} {
    continue
  }
  lappend candidates [list [cell_slack $inst] $inst]
}
set swapped 0
set kept 0
set originals {}
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst
  if {$slack < $::env(RECOVER_MARGIN)} {
    break
  }
  while {[set twin [slower_twin [$inst getMaster]]] ne "NULL"} {
    set master [$inst getMaster]
    $inst swapMaster $twin
    if {[cell_slack $inst] < $::env(RECOVER_MARGIN)} {
      $inst swapMaster $master
      incr kept
      break
    }
    if {![dict exists $originals [$inst getName]]} {
      dict set originals [$inst getName] $master
    }
    incr swapped
  }
}

# each move was judged at its own cell, and moves along one path add up: the worst paths give their
# moved cells back until every end keeps the margin again
set restored 0
while 1 {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {[get_property $path slack] >= $::env(RECOVER_MARGIN)} {
    break
  }
  set found 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $originals $name]} {
      [[ord::get_db_block] findInst $name] swapMaster [dict get $originals $name]
      dict unset originals $name
      incr restored
      set found 1
    }
  }
  if {!$found} {
    break
  }
}
puts "power recovery: $swapped threshold steps on [llength $candidates] cells, $kept taken back at once and $restored cells given back on the worst paths"

report_worst_slack -max

# the slower cells help hold; what still misses it is repaired
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/7_recover.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/7_recover.hold.rpt
write_db $::env(RESULTS_DIR)/7_recover.odb
