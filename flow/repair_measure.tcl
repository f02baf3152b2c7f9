foreach name {MODE ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {$::env(MODE) ni {names timing estimate}} {
  error "MODE is $::env(MODE), where names, timing or estimate is meant"
}
if {![file exists $::env(ODB)]} {
  error "$::env(ODB) does not exist"
}

# names are compared without the escapes that the layout keeps before brackets
proc plain {name} {
  string map {\\ {}} $name
}

# every cell of a stage with its master and the nets on its signal pins, so that a name removed and
# taken again later shows as another master or other nets
if {$::env(MODE) eq "names"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set file [open $::env(OUT) w]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins "[[$iterm getMTerm] getName]=[plain [$net getName]]"
      }
    }
    puts $file [join [list [plain [$inst getName]] [$master getName] [join [lsort $pins] " "]] \t]
    incr count
  }
  close $file
  if {$count == 0} {
    error "$::env(ODB) holds no cell"
  }
  puts "wrote $count cells of $::env(ODB) to $::env(OUT)"
  exit
}

source flow/read_libraries.tcl
read_db $::env(ODB)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
set block [ord::get_db_block]

# the placement's estimate of every net, as the repair stages saw it
# the repair stages' settings free the scan enable, without which its constant nets are not estimated
if {$::env(MODE) eq "estimate"} {
  source flow/repair_settings.tcl
  estimate_parasitics -placement -spef_file $::env(OUT)
  if {![file exists $::env(OUT)] || [file size $::env(OUT)] == 0} {
    error "the estimate wrote no parasitics to $::env(OUT)"
  }
  puts "wrote the placement estimate of $::env(ODB) to $::env(OUT)"
  exit
}

# timing through each named cell on sign-off's extraction, one corner per session
foreach name {SPEF INSTANCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {![file exists $::env($name)]} {
    error "$::env($name) does not exist"
  }
}
if {[llength $corners] != 1} {
  error "the timing is read at one corner per session, not at $corners"
}
read_spef $::env(SPEF)
set side [expr {$corner eq "FF" ? "min" : "max"}]

set file [open $::env(INSTANCES)]
set names {}
foreach line [lrange [split [read $file] \n] 1 end] {
  if {$line ne ""} {
    lappend names [lindex [split $line \t] 0]
  }
}
close $file
if {[llength $names] == 0} {
  error "$::env(INSTANCES) names no cell"
}

# a cell's delay is the worst of rise and fall over its arcs from input to output, as hold analysis
# takes it (early), since that is what leaves the path when the cell goes
proc own_delay {inputs outputs} {
  set worst ""
  foreach input $inputs {
    foreach output $outputs {
      foreach edge [get_timing_edges -from $input -to $output] {
        foreach property {delay_min_rise delay_min_fall} {
          set delay [get_property $edge $property]
          if {[string is double -strict $delay] && ($worst eq "" || $delay > $worst)} {
            set worst $delay
          }
        }
      }
    }
  }
  return $worst
}

# the first report brings the whole graph's timing up to date before the pins are read
report_worst_slack -$side

set out [open $::env(OUT) w]
puts $out "instance\tcorner\tslack_ps\tdelay_ps"
set missing {}
foreach name $names {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    lappend missing $name
    continue
  }
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set slack ""
  foreach pin $outputs {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value] && abs($value) < 1e20 && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    set slack unconstrained
  }
  set delay ""
  if {$corner eq "FF"} {
    set delay [own_delay $inputs $outputs]
  }
  puts $out [join [list $name $corner $slack $delay] \t]
}
close $out
if {[llength $missing] > 0} {
  error "[llength $missing] named cells are not in $::env(ODB), such as [lindex $missing 0]"
}
puts "wrote the $side slack of [llength $names] cells at $corner to $::env(OUT)"
