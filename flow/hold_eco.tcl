source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/10_routed.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
source flow/repair_settings.tcl

# hold as sign-off reads it: on its own extraction of the routed metal, each corner's, with the scan
# inputs timed; a net that repair changes is estimated anew
foreach corner $corners {
  read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/$corner.spef
}
report_worst_slack -min
report_tns -min

set block [ord::get_db_block]
remove_fillers

# the routed cells and the pins of each routed net, so that only what repair adds moves or is routed again
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)

# the delay cells find room with every routed cell held where it is
foreach name [dict keys $routed_cells] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
set moved 0
foreach name [dict keys $routed_cells] {
  set inst [$block findInst $name]
  lassign [dict get $routed_cells $name] location status
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved routed cells moved"
}
check_placement

# the nets that the delay cells split are routed again, the others keep their wires
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $routed_pins $name]} {
    incr rerouted
  } elseif {[dict get $routed_pins $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "hold cells added after routing: [expr {[llength [$block getInsts]] - [dict size $routed_cells]}], nets routed again: $rerouted"
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/11_hold.drc.rpt \
  -verbose 1

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
write_db $::env(RESULTS_DIR)/11_hold.odb
