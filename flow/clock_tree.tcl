source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SRAMs come off the clock before the tree is built, or the builder puts them on a tree of their own,
# clocked apart from the registers that they face
set block [ord::get_db_block]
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

# each SRAM gets the strongest tree buffer of its own, beside the leaf buffer nearest to its clock pin
# and fed from the same net, so that its 25 fF pin sees the clock with the registers of that leaf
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
set micron [$block getDbUnitsPerMicron]
foreach {iterm root} $sram_clocks {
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
  set feed [[$nearest findITerm A] getNet]
  lassign [$nearest getLocation] leaf_x leaf_y
  $iterm connect $feed
  set sram [[$iterm getInst] getName]
  insert_buffer \
    -buffer_cell [lindex $::env(CTS_BUFFERS) end] \
    -load_pins [get_pins $sram/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($leaf_x) / $micron}] [expr {double($leaf_y) / $micron}]] \
    -buffer_name clock_sram \
    -net_name clock_sram
  puts "$sram clocked from [$feed getName], beside [$nearest getName]"
}

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/6_1_clock_tree.odb
