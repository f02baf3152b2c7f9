source flow/read_libraries.tcl

# both levels' routed netlists, the tile's parasitics under each of its instances
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set top_spef $::env(RESULTS_DIR)/final.spef
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  set top_spef $::env(TOP_SPEF)
}
read_spef $top_spef
set tiles [get_cells -filter "ref_name == mxu_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "corner $corner: [llength $tiles] tiles"

# each section is a list of stages, each a label and the options that find its paths

# stall: the replicas beside the tiles' pins to the tiles' clock-gate enables
set stall_stages [list "stall replicas to the tiles' clock-gate enables" \
  [list -through [get_pins u_tile_*/stall]]]

# broadcast: the tile-port registers in the spine to the tiles' input registers
set broadcast_stages [list "tile-port registers to the tiles' input registers" \
  [list -through [get_pins {u_tile_*/bc_valid u_tile_*/bc_first u_tile_*/bc_last u_tile_*/bc_act*}]]]

# summary lines go to the log and to the report
set summary {}
proc note {line} {
  puts $line
  lappend ::summary $line
}

# SRAMs by their timing views; the weight SRAMs are those whose words go to the weight path's read registers
set srams [get_cells -filter "is_memory == 1" *]
proc data_ends {from} {
  set ends {}
  foreach path [find_timing_paths -from $from -path_delay max -group_path_count 100000] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend ends $pin
    }
  }
  return $ends
}
set weight_srams {}
set other_srams {}
foreach sram $srams {
  set ends [data_ends $sram]
  set names [lmap cell [get_cells -of_objects $ends] {get_full_name $cell}]
  if {[llength $names] > 0 && [lsearch -not -glob $names u_weight_path.weight_read_word*] < 0} {
    lappend weight_srams $sram
    set read_ends([get_full_name $sram]) $ends
  } else {
    lappend other_srams $sram
  }
}

# weights: each weight SRAM's stages to the tiles that its words reach, followed register by register
# the first three stages end at the data pins alone, because the scan chains also join these registers
set weight_stages {}
foreach sram $weight_srams {
  set name [get_full_name $sram]
  set read_registers [get_cells -of_objects $read_ends($name)]
  set spine_ends [data_ends $read_registers]
  set spine_registers [get_cells -of_objects $spine_ends]
  set port_ends [data_ends $spine_registers]
  set port_registers [get_cells -of_objects $port_ends]
  set reached {}
  foreach path [find_timing_paths -from $port_registers -path_delay max -group_path_count 100000] {
    if {[regexp {^(u_tile_[0-9]+)/} [get_full_name [get_property $path endpoint]] -> tile]} {
      lappend reached $tile
    }
  }
  set reached [lsort -dictionary -unique $reached]
  set tiles_of($name) $reached
  note "weight SRAM $name feeds [join $reached {, }]"
  lappend weight_stages \
    "$name to its read registers in the band" \
    [list -from $sram -to $read_ends($name)] \
    "$name: read registers to the column registers in the spine" \
    [list -from $read_registers -to $spine_ends] \
    "$name: column registers to the tile-port registers" \
    [list -from $spine_registers -to $port_ends]
  if {[llength $reached] > 0} {
    lappend weight_stages \
      "$name: tile-port registers through wt_data to the weight registers of [join $reached {, }]" \
      [list -from $port_registers -through [get_pins [lmap tile $reached {string cat $tile /wt_data*}]]]
  }
}

# every tile takes its weights from exactly one weight SRAM, and each of those feeds an equal share
set weight_faults {}
if {[llength $weight_srams] == 0} {
  lappend weight_faults "no SRAM feeds the weight path's read registers"
} else {
  set share [expr {[llength $tiles] / [llength $weight_srams]}]
  set fed {}
  foreach name [lsort -dictionary [array names tiles_of]] {
    if {[llength $tiles_of($name)] != $share} {
      lappend weight_faults "$name feeds [llength $tiles_of($name)] tiles, not $share"
    }
    lappend fed {*}$tiles_of($name)
  }
  foreach tile $tiles {
    set count [llength [lsearch -all -exact $fed [get_full_name $tile]]]
    if {$count != 1} {
      lappend weight_faults "[get_full_name $tile] takes weights from $count SRAMs"
    }
  }
}

# SRAMs: every register into the macros' inputs, which the clock tree clocks ahead of their launching
# registers for hold, and the reads of the activation and weight-sum SRAMs, since the weight section
# times the weight SRAMs' own
set sram_stages [list \
  "registers to the SRAMs' inputs" \
  [list -to [get_pins -of_objects $srams -filter "direction == input && name != clk"]] \
  "activation and weight-sum SRAMs to the registers that take their words" \
  [list -from $other_srams]]

set sections [list stall $stall_stages broadcast $broadcast_stages weight $weight_stages sram $sram_stages]

# each stage must find its paths, and each section must meet both checks
set failures [lmap fault $weight_faults {string cat "weight: " $fault}]
proc time_section {name stages} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set count 0
    set worst ""
    set missing 0
    set stage_lines {}
    foreach {label options} $stages {
      set paths [find_timing_paths {*}$options -path_delay $side -group_path_count 100000 -sort_by_slack]
      set ::path_count($name,$side,$label) [llength $paths]
      if {[llength $paths] == 0} {
        lappend stage_lines "  $label: no path"
        set missing 1
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend stage_lines "  $label: [llength $paths] paths, worst slack [format %.2f $slack] ps"
      incr count [llength $paths]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$missing} {
      lappend ::failures "$name $check: no path"
    } elseif {$worst < 0} {
      lappend ::failures "$name $check: slack [format %.2f $worst] ps"
    }
    if {$count > 0} {
      note "section $name $check: $count paths, worst slack [format %.2f $worst] ps"
    }
    # a section of several stages lists each below its line
    if {[llength $stages] > 2} {
      foreach line $stage_lines {
        note $line
      }
    }
  }
}

foreach {name stages} $sections {
  time_section $name $stages
}

# core-clock latency over every register of both levels and the SRAMs' clock pins
set latencies {}

# the SRAMs' clock pins are among the registers' clock pins, so the count shows that none is missing
set clock_pins [all_registers -clock_pins -clock [get_clocks core_clk]]
set sram_clock_pins [get_pins -of_objects $srams -filter "direction == input && name == clk"]
set clock_pin_names [lmap pin $clock_pins { get_full_name $pin }]
foreach pin $sram_clock_pins {
  if {[get_full_name $pin] ni $clock_pin_names} {
    lappend failures "skew: [get_full_name $pin] is not among the registers' clock pins"
  }
}
# seven SRAMs: two weight, four activation and one weight-sum
if {[llength $sram_clock_pins] != 7} {
  lappend failures "skew: [llength $sram_clock_pins] SRAM clock pins found, not 7"
}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend latencies [list $arrival [get_full_name $pin]]
  }
}
set latencies [lsort -real -index 0 $latencies]
if {[llength $latencies] == 0} {
  lappend failures "skew: no register"
} else {
  set earliest [lindex $latencies 0]
  set latest [lindex $latencies end]
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  note "section skew: core_clk at [llength $latencies] registers and SRAM clock pins from [format %.2f [lindex $earliest 0]] to [format %.2f [lindex $latest 0]] ps, spread [format %.2f $spread] ps"
  note "  earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {$spread > $::env(SKEW_LIMIT)} {
    lappend failures "skew: core_clk spread [format %.2f $spread] ps over $::env(SKEW_LIMIT) ps"
  } elseif {[info exists ::env(SPREAD_TARGET)] && $::env(SPREAD_TARGET) ne "" && $spread > $::env(SPREAD_TARGET)} {
    lappend failures "skew: core_clk spread [format %.2f $spread] ps over the target of $::env(SPREAD_TARGET) ps"
  }
}

if {[llength $failures]} {
  set verdict "flat timing at $corner fails: [join $failures {; }]"
} else {
  set verdict "flat timing at $corner: every section met"
  puts $verdict
}

# the report: what was timed, the summary, then the worst paths of every stage and check
set report $::env(FLAT_TIMING_REPORT)
set paths_shown 3
set channel [open $report w]
puts $channel "Flat timing of $::env(DESIGN_NAME) at $corner"
puts $channel ""
puts $channel "netlists     $::env(NETLIST) with [llength $tiles] instances of $::env(TILE_NETLIST)"
puts $channel "parasitics   $top_spef, and $::env(TILE_SPEF) under each tile"
puts $channel "constraints  $::env(SDC_FILE)"
puts $channel "units        ps, and fF for capacitance"
puts $channel ""
puts $channel "The SRAMs are timed by their typical view with a 10% derate, so paths that start or end at"
puts $channel "one are estimates. Path counts are endpoints, each with its worst path."
puts $channel ""
puts $channel [join $summary "\n"]
puts $channel ""
puts $channel $verdict
close $channel

foreach {name stages} $sections {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach {label options} $stages {
      set channel [open $report a]
      puts $channel "\n\nSection $name, $check: $label, the $paths_shown worst endpoints\n"
      if {$path_count($name,$side,$label) == 0} {
        puts $channel "no path"
      }
      close $channel
      if {$path_count($name,$side,$label) > 0} {
        report_checks {*}$options -path_delay $side -group_path_count $paths_shown -format full_clock_expanded \
          -fields {input_pin slew capacitance fanout} -digits 2 >> $report
      }
    }
  }
}

# the skew report also takes the clock gates' own clock pins, which sit upstream of their gated trees
set channel [open $report a]
puts $channel "\n\nSection skew: the largest core_clk skew between two pins joined by a path\n"
puts $channel "Clock gates count here by their own clock pins, which the tree reaches before the registers"
puts $channel "behind them, so this skew can exceed the spread over the registers above."
close $channel
report_clock_skew -setup -clock core_clk -digits 2 >> $report
report_clock_skew -hold -clock core_clk -digits 2 >> $report

if {[llength $failures]} {
  error $verdict
}
