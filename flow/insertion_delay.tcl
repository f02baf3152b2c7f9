source flow/read_libraries.tcl

foreach name {RESULTS_DIR SDC_FILE DESIGN_NAME OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set odb $::env(RESULTS_DIR)/final.odb
set spef $::env(RESULTS_DIR)/views.$corner.spef
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$corner.lib
foreach path [list $odb $spef $view] {
  if {![file isfile $path]} {
    error "no file $path"
  }
}

# the routed layout on the extraction that its timing view was written from
read_db $odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# clock arrival of the rising edge at every clock pin, early and late
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    foreach {kind property} {early arrival_min_rise late arrival_max_rise} {
      set time [get_property $pin $property]
      if {![string is double -strict $time] || [string match -nocase *inf* $time]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      dict lappend found $kind [list $time [get_full_name $pin]]
    }
  }
  return $found
}

# count, mean, min, max and spread of one kind of arrival, in ps
proc figures {arrivals} {
  set times [lmap arrival $arrivals { lindex $arrival 0 }]
  set sorted [lsort -real -index 0 $arrivals]
  set min [lindex $sorted 0 0]
  set max [lindex $sorted end 0]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $mean $min $max [expr {$max - $min}] [lindex $sorted 0 1] [lindex $sorted end 1]
}

# flip-flops, every one on the rising edge, and the clock gates apart
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "expected one clock, found [llength $clocks]"
}
set clock_name [get_name [lindex $clocks 0]]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend register_pins $pin
  }
}
set rising [llength [all_registers -rise_clock $clock_name -edge_triggered -clock_pins]]
if {[llength $register_pins] == 0} {
  error "no registers found"
}
if {$rising != [llength $register_pins]} {
  error "[llength $register_pins] registers, of which $rising take the rising edge of $clock_name"
}
if {[llength [all_registers -level_sensitive -clock_pins]] != 0} {
  error "the layout holds latches, which the figures leave out"
}
set gate_pins {}
foreach gate [get_cells -filter "is_clock_gate == 1"] {
  set pins [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
  if {[llength $pins] != 1} {
    error "clock gate [get_full_name $gate] has [llength $pins] clock inputs"
  }
  lappend gate_pins [lindex $pins 0]
}
set groups [list registers [arrivals $register_pins]]
if {[llength $gate_pins]} {
  lappend groups clock_gates [arrivals $gate_pins]
}

# clock tree rows of the clock pin in the timing view
proc numbers {text where} {
  set values [lmap word [split $text ", "] { if {$word eq ""} continue; set word }]
  if {[llength $values] == 0} {
    error "$where: no numbers"
  }
  foreach value $values {
    if {![string is double -strict $value]} {
      error "$where: $value is not a number"
    }
  }
  return $values
}

set file [open $view]
set lines [split [read $file] \n]
close $file
set scale ""
set templates {}
set rows {}
set depth 0
set pin_depth -1
set timing_depth -1
set table_depth -1
set template ""
set template_depth -1
set number 0
foreach line $lines {
  incr number
  set where "$view line $number"
  if {[regexp {^\s*time_unit\s*:\s*"?1(ps|ns)"?\s*;} $line -> unit]} {
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  }
  if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> template]} {
    set template_depth $depth
  }
  if {$template ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)} $line -> text]} {
    dict set templates $template [numbers $text $where]
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]*)"?\s*\)} $line -> name] && $name eq $clock_name} {
    set pin_depth $depth
  }
  if {$pin_depth >= 0 && $depth == $pin_depth + 1 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
    set timing_depth $depth
    set timing_type ""
    set rise_template ""
    set rise_index ""
    set rise_values ""
  }
  if {$timing_depth >= 0} {
    regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> timing_type
    if {[regexp {^\s*cell_rise\s*\(\s*(\w+)\s*\)} $line -> rise_template]} {
      set table_depth $depth
    }
    if {$table_depth >= 0 && [regexp {^\s*index_1\s*\(\s*"([^"]*)"\s*\)} $line -> text]} {
      set rise_index [numbers $text $where]
    }
    if {$table_depth >= 0 && [regexp {^\s*values\s*\(} $line]} {
      if {![regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> text]} {
        error "$where: a clock tree row that is not one line of values"
      }
      set rise_values [numbers $text $where]
    }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$template_depth >= 0 && $depth <= $template_depth} {
    set template ""
    set template_depth -1
  }
  if {$table_depth >= 0 && $depth <= $table_depth} {
    set table_depth -1
  }
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
    if {$timing_type in {min_clock_tree_path max_clock_tree_path}} {
      if {[dict exists $rows $timing_type]} {
        error "$where: a second $timing_type row"
      }
      # a table's own index stands before its template's
      set index $rise_index
      if {$index eq "" && [dict exists $templates $rise_template]} {
        set index [dict get $templates $rise_template]
      }
      if {$index eq "" || $rise_values eq ""} {
        error "$where: $timing_type has no rise table with an index"
      }
      if {[llength $index] != [llength $rise_values]} {
        error "$where: $timing_type has [llength $rise_values] values on [llength $index] points"
      }
      dict set rows $timing_type [list $index $rise_values]
    }
  }
  if {$pin_depth >= 0 && $depth <= $pin_depth} {
    set pin_depth -1
  }
}
if {$depth != 0} {
  error "$view: braces do not balance"
}
if {$scale eq ""} {
  error "$view: no time unit of 1ps or 1ns"
}
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {![dict exists $rows $type]} {
    error "$view: no $type row on $clock_name"
  }
}

# the figures, one line each
set out [open $::env(OUT) w]
puts $out "insertion delay of $::env(DESIGN_NAME) at $corner in ps: [file tail $odb] on [file tail $spef], rows of [file tail $view]"
foreach {group found} $groups {
  foreach kind {early late} {
    lassign [figures [dict get $found $kind]] count mean min max spread first last
    puts $out [format "%s %s %s count %d mean %.3f min %.3f max %.3f spread %.3f" $corner $group $kind $count $mean $min $max $spread]
    puts [format "insertion delay at %s: %s %s, %d pins, mean %.1f ps, %.1f ps (%s) to %.1f ps (%s)" \
      $corner $group $kind $count $mean $min $first $max $last]
  }
}
foreach type {min_clock_tree_path max_clock_tree_path} {
  lassign [dict get $rows $type] index values
  puts $out "$corner $type rise index [lmap value $index { format %.10g [expr {$value * $scale}] }]"
  puts $out "$corner $type rise values [lmap value $values { format %.10g [expr {$value * $scale}] }]"
}
close $out
