source flow/read_libraries.tcl

# both levels' routed netlists, on sign-off's parasitics, as the flat timing reads them
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
foreach tile [get_cells -filter "ref_name == mxu_tile" *] {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# the changed paths: through each spare cell that the change uses and each released cell that it rewired
source $::env(ECO_EDITS)
set cells [lsort -unique [concat $eco_spares [lmap edit $eco_edits { lindex $edit 0 }]]]
set report [open $::env(ECO_SLACK_REPORT) w]
set worst_setup ""
set worst_hold ""
foreach name $cells {
  set cell [get_cells $name]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    set options [list -to [get_pins -of_objects $cell -filter "direction == input && name == D"]]
  } else {
    set options [list -through $outputs]
  }
  set line [format "%-28s %-22s" $name $master]
  foreach delay {max min} {
    set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format " %-6s %10s" $delay "untimed"]
      error "eco slack: no $delay path through $name"
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    append line [format " %-6s %8.2f ps to %s" $delay $slack $endpoint]
    if {$delay eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$delay eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
  puts $report $line
}
close $report
puts "eco slack: corner $corner, [llength $cells] cells, worst setup [format %.2f $worst_setup] ps, worst hold [format %.2f $worst_hold] ps"
