source flow/read_libraries.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# every cell as released: master, place and orientation
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the pins of every net as released
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# the edit: spares used, the tie nets that they leave, and each pin's new net; a spare's input that the
# edit connects must be on one of those tie nets, and an output that it connects must drive nothing, while
# a spare flop keeps its clock, scan pins and output net
source $::env(ECO_EDITS)
foreach name $eco_spares {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: no spare $name"
  }
}
foreach edit $eco_edits {
  lassign $edit inst_name pin net_name
  if {$inst_name ni $eco_spares} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $eco_tie_nets)} {
    error "eco: spare $inst_name is in use already, on $pin [expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  if {[$iterm isOutputSignal] && $net ne "NULL"} {
    error "eco: spare $inst_name drives [$net getName] already"
  }
}

# the hold against repair is lifted for the edit alone, on the spares used and their tie nets, since
# the database connects no pin to a held net nor takes one off it
set held_cells {}
foreach name $eco_spares {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach name $eco_tie_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no tie net $name"
  }
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 0
  }
}
puts "eco: hold lifted on [llength $held_cells] spares and [llength $held_nets] tie nets"

foreach edit $eco_edits {
  lassign $edit inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  if {[$net isDoNotTouch]} {
    error "eco: net $net_name is held"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "eco: hold set back on [llength $held_cells] spares and [llength $held_nets] tie nets"

# a metal-only change: no cell added, removed, moved or resized
set added {}
set removed {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
foreach {kind cells} [list added $added removed $removed moved $moved resized $resized] {
  if {[llength $cells] > 0} {
    error "eco: [llength $cells] cells $kind: [lrange $cells 0 9]"
  }
}
puts "eco: 0 cells added, removed, moved or resized"

# the nets whose pins changed lose their wires, to be routed again; a gate left without loads stays
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
set unloaded {}
foreach name $changed {
  set net [$block findNet $name]
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [[$iterm getInst] getName]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend unloaded {*}$drivers
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $list [join [lsort $changed] \n]
close $list
puts "eco: [llength $changed] nets changed: [lsort $changed]"
puts "eco: [llength $unloaded] cells left without loads, in place: [lsort $unloaded]"

# what stays held, for the routed layout read back from its DEF
set list [open $::env(RESULTS_DIR)/eco_held.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $list "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $list "net [$net getName]"
  }
}
close $list

write_db $::env(RESULTS_DIR)/1_edit.odb
write_def $::env(RESULTS_DIR)/1_edit.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS_DIR)/1_edit.v
