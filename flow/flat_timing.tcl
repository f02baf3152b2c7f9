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

# weights: each pipeline stage from the weight SRAMs to the tiles' wt_data pins
# the first three stages end at the data pins alone, because the scan chains also join these registers
set weight_srams [get_cells -filter "ref_name == fakeram_256x128" *]
set weight_stages [list \
  "weight SRAMs to the read registers in the band" \
  [list -from $weight_srams -to [get_pins u_weight_path.weight_read_word*/D]] \
  "read registers to the column registers in the spine" \
  [list -from [get_cells u_weight_path.weight_read_word*] -to [get_pins u_weight_path.weight_spine*/D]] \
  "column registers to the tile-port registers" \
  [list -from [get_cells u_weight_path.weight_spine*] -to [get_pins u_tile_port_*.wt_data*/D]] \
  "tile-port registers through wt_data to the tiles' weight registers" \
  [list -from [get_cells u_tile_port_*.wt_data*] -through [get_pins u_tile_*/wt_data*]]]

# SRAMs: every register into the macros' inputs, which the clock tree clocks ahead of their launching
# registers for hold, and the reads of the activation and weight-sum SRAMs, since the weight section
# times the weight SRAMs' own
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_stages [list \
  "registers to the SRAMs' inputs" \
  [list -to [get_pins -of_objects $srams -filter "direction == input && name != clk"]] \
  "activation and weight-sum SRAMs to the registers that take their words" \
  [list -from [get_cells -filter "ref_name =~ fakeram* && ref_name != fakeram_256x128" *]]]

set sections [list stall $stall_stages broadcast $broadcast_stages weight $weight_stages sram $sram_stages]

# summary lines go to the log and to the report
set summary {}
proc note {line} {
  puts $line
  lappend ::summary $line
}

# each stage must find its paths, and each section must meet both checks
set failures {}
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
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && name == clk"]
set clock_pin_names [lmap pin $clock_pins { get_full_name $pin }]
foreach pin $sram_clock_pins {
  if {[get_full_name $pin] ni $clock_pin_names} {
    lappend failures "skew: [get_full_name $pin] is not among the registers' clock pins"
  }
}
if {[llength $sram_clock_pins] != 9} {
  lappend failures "skew: [llength $sram_clock_pins] SRAM clock pins found, not 9"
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
