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
report_worst_slack -min

# with the recovery off the stage passes the global route on as it is
if {$::env(RECOVER_SETUP_MARGIN) eq "off"} {
  write_db $::env(RESULTS_DIR)/7_recover.odb
  return
}

set block [ord::get_db_block]
set setup_keep $::env(RECOVER_SETUP_MARGIN)
set hold_keep $::env(HOLD_MARGIN)

# worst slack through a pin, in ps, with both corners loaded: setup is the slow corner's, hold the fast one's
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || $slack > 1e20} {
    return 1e6
  }
  return $slack
}

# the buffer's shortest delay at the fast corner, which its removal takes off the early paths through it
proc buffer_early_delay {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set from [get_property $input arrival_min_$edge]
    set to [get_property $output arrival_min_$edge]
    if {[string is double -strict $from] && [string is double -strict $to] && $from < 1e20 && $to < 1e20} {
      set delay [expr {max($delay, $to - $from)}]
    }
  }
  return $delay
}

# the worst setup slack at the pins that the buffer drives and at its driver, and the worst hold slack at its loads
proc around {driver loads} {
  set setup [pin_slack $driver max]
  set hold 1e6
  foreach pin $loads {
    set setup [expr {min($setup, [pin_slack $pin max])}]
    set hold [expr {min($hold, [pin_slack $pin min])}]
  }
  return [list $setup $hold]
}

proc worst_load_slew {loads} {
  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# repair buffers by their names, the port buffers and every clock cell apart
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^(rebuffer|load|max|wire|split)} $name] || ![string match BUF* [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [$input_net getSigType] ne "SIGNAL" || [$input_net isDoNotTouch] || [$output_net isDoNotTouch]} {
    continue
  }
  lappend candidates [list [pin_slack [get_pins $name/Y] max] $name]
}
puts "buffer recovery: [llength $candidates] repair buffers"

global_route -start_incremental

set log [open $::env(REPORTS_DIR)/7_recover.removals.tsv w]
puts $log "buffer\tcell\tx_um\ty_um\tsetup_ps\thold_ps\tearly_delay_ps\tsetup_after_ps\thold_after_ps\tresult"
set removed 0
set restored 0
set slew_limit $::env(RECOVER_SLEW_LIMIT)
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry first_setup name
  if {$first_setup < $setup_keep} {
    break
  }
  set inst [$block findInst $name]
  set output [get_pins $name/Y]
  set setup [pin_slack $output max]
  set hold [pin_slack $output min]
  set delay [buffer_early_delay $name]
  if {$setup < $setup_keep || $hold - $delay < $hold_keep} {
    continue
  }

  # what the buffer stood between, so that it can be put back where it was
  set cell [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    set driver [get_ports [[lindex [$input_net getBTerms] 0] getName]]
  }
  set load_names {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength [$output_net getBTerms]] > 0} {
    continue
  }
  set input_name [$input_net getName]
  set output_name [$output_net getName]

  set place [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  remove_buffers [list $name]
  set loads [get_pins $load_names]
  lassign [around $driver $loads] setup_after hold_after
  if {$setup_after >= $setup_keep && $hold_after >= $hold_keep && [worst_load_slew $loads] <= $slew_limit} {
    incr removed
    set result removed
  } else {
    set net_option {}
    if {[llength $load_names] > 1} {
      set net_option [list -net $input_name]
    }
    insert_buffer -buffer_cell $cell {*}$net_option -load_pins $loads -location $place -buffer_name $name -net_name $output_name
    incr restored
    set result restored
  }
  puts $log [format "%s\t%s\t%.3f\t%.3f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $name $cell [lindex $place 0] [lindex $place 1] $setup $hold \
    $delay $setup_after $hold_after $result]
}
close $log
puts "buffer recovery: $removed buffers removed, $restored put back"

# the removals were judged on the timer's view after each; what still misses hold is repaired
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
