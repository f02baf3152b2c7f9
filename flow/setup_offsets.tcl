source flow/read_libraries.tcl

set stage $::env(OFFSET_STAGE)
set database $::env(OFFSET_DATABASE)
set out $::env(OFFSET_DIR)
foreach input [list $database $::env(SDC_FILE)] {
  if {![file readable $input]} {
    error "setup_offsets: cannot read $input"
  }
}
file mkdir $out

# the session that the stage's repair ran in: ideal clocks before the tree, and repair's own scan settings
read_db $database

# with sign-off's extraction, its wires are read before the constraints, since the port budgets take the
# clock arrivals that the timer sees when the constraints are read
set spef ""
if {[info exists ::env(OFFSET_SPEF)] && $::env(OFFSET_SPEF) ne ""} {
  set spef $::env(OFFSET_SPEF)
  if {![file readable $spef]} {
    error "setup_offsets: cannot read $spef"
  }
  read_spef $spef
}
if {$stage ne "5_place"} {
  set clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
if {$stage in {6_2_repair 7_global_route 7_recover}} {
  source flow/repair_settings.tcl
}

# parasitics as the stage estimated them, or as sign-off extracted the final layout
if {$spef ne ""} {
  read_spef $spef
} elseif {$stage in {5_place 6_2_repair}} {
  estimate_parasitics -placement
} elseif {$stage in {7_global_route 7_recover}} {
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "setup_offsets: $guided nets keep their route guides in $database"

  # without guides, or when asked, the routes are made again with the stage's layers
  if {$guided == 0 || ([info exists ::env(OFFSET_ROUTE_AGAIN)] && $::env(OFFSET_ROUTE_AGAIN) eq "1")} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
    global_route
  }
  estimate_parasitics -global_routing
} elseif {$stage eq "10_routed"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$stage.spef
  foreach each $corners {
    read_spef -corner $each $out/$stage.spef
  }
} else {
  error "setup_offsets: unknown stage $stage"
}
report_worst_slack -max
report_worst_slack -min

# worst slack of every timed endpoint, over all its path groups
proc dump_slacks {side scene file} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side {*}$scene -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set channel [open $file w]
  puts $channel "endpoint slack_ns"
  dict for {name slack} $worst {
    puts $channel [format "%s %.6f" $name $slack]
  }
  close $channel
  puts "setup_offsets: [dict size $worst] $side endpoints in $file"
}

# the paths to chosen endpoints, one report each, when a list names them
proc report_paths {side scene file} {
  set names [split [string trim [read [set channel [open $::env(OFFSET_PATHS)]]]] \n]
  close $channel
  set report [open $file w]
  foreach name $names {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
      puts $report "no pin $name"
      continue
    }
    sta::redirect_string_begin
    report_checks -to $pins -path_delay $side {*}$scene -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4
    puts $report [sta::redirect_string_end]
  }
  close $report
}

# setup at the slow corner and hold at the fast one, where the session holds that corner
set label $stage
if {[info exists ::env(OFFSET_LABEL)] && $::env(OFFSET_LABEL) ne ""} {
  set label $::env(OFFSET_LABEL)
}
foreach {side check_corner word} {max SS setup min FF hold} {
  if {$check_corner ni $corners} {
    continue
  }
  set scene {}
  if {[llength $corners] > 1} {
    set scene [list -corner $check_corner]
  }
  if {[info exists ::env(OFFSET_PATHS)] && $::env(OFFSET_PATHS) ne ""} {
    report_paths $side $scene $out/$label.$word.paths.rpt
  } else {
    dump_slacks $side $scene $out/$label.$word.txt
  }
}
