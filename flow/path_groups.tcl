source flow/read_libraries.tcl

# the routed tile on an extraction of its wires
foreach name {NETLIST SPEF SDC_FILE DESIGN_NAME OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# every endpoint's worst setup path in the functional mode
set limit 100000
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "no setup path found"
}
if {[llength $paths] >= $limit} {
  error "more than $limit endpoints: the list would be cut"
}

# endpoints by the logic in front of them, the first pattern that matches
set groups {
  multiplier {*u_channel.product*}
  accumulator {*u_channel.accumulator*}
  shadow {*u_channel.shadow*}
  requantizer {u_requant.*}
  drain {u_drain.* drn_*}
  "clock-gate enables" {*u_icg/ENA *u_icg/SE}
  configuration {u_config.*}
  "input registers" {act* weight* step_valid*}
}
set window 60.0
set counts [dict create]
set worst [dict create]
set near [dict create]
set unmatched {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set group ""
  foreach {name patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set group $name
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    set group other
    lappend unmatched $pin
  }
  dict incr counts $group
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
  if {![dict exists $near $group]} {
    dict set near $group 0
  }
}

# endpoints within the window of the level's worst slack count as near it
set level_worst [tcl::mathfunc::min {*}[dict values $worst]]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack < $level_worst + $window} {
    set pin [get_full_name [get_property $path endpoint]]
    foreach {name patterns} [concat $groups [list other *]] {
      set found 0
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set found 1
          break
        }
      }
      if {$found} {
        dict incr near $name
        break
      }
    }
  }
}

set out [open $::env(OUT) w]
puts $out [format "%-20s %9s %12s %14s" group endpoints "worst (ps)" "within $window"]
foreach {name patterns} [concat $groups [list other *]] {
  if {[dict exists $counts $name]} {
    puts $out [format "%-20s %9d %12.1f %14d" $name [dict get $counts $name] [dict get $worst $name] [dict get $near $name]]
  }
}
close $out
puts "path groups: [llength $paths] endpoints, worst [format %.1f $level_worst] ps at $corner"
if {[llength $unmatched]} {
  puts "path groups: [llength $unmatched] endpoints in no named group, such as [lrange $unmatched 0 4]"
}
