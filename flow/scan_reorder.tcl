set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the scan pins that a net reaches, through the buffers and inverter pairs that repair put on it
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# where a chain leaves a flop: the scan_out port itself, or the first buffer or inverter towards it,
# which moves to the new last flop only if it and the cells after it feed the port alone; where a
# buffer on the way also drives the flop's own loads, those keep their buffers, and only the port's
# own buffer moves
proc port_input {port} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
        error "[$port getName]: its buffer [$inst getName] drives more than the port"
      }
      return [$inst findITerm A]
    }
  }
  error "[$port getName]: a buffer on the way to it drives other loads, and the port has no buffer of its own"
}

proc tail_load {net port} {
  foreach bterm [$net getBTerms] {
    if {$bterm eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set inner [tail_load $output $port]
    if {$inner eq ""} {
      continue
    }
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} {
      return [port_input $port]
    }
    if {[$inner getNet] eq $output} {
      return $iterm
    }
    return $inner
  }
  return ""
}

# the loads of a flop's output other than scan inputs and ports, through buffers and inverters
proc functional_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[functional_loads $output]
      }
    } elseif {!([string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI")} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort $found]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# each chain as stitched by location, from its scan_in port to its scan_out port
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set head [scan_loads [$bterm getNet]]
  if {[llength $head] != 1 || ![string match *dbITerm* $head]} {
    continue
  }
  set order {}
  set loads $head
  while {[llength $loads] == 1 && [string match *dbITerm* [lindex $loads 0]]} {
    set flop [[lindex $loads 0] getInst]
    lappend order $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  if {[llength $loads] != 1 || [lindex $loads 0] ne $port} {
    error "chain $index does not end alone at scan_out\[$index\]"
  }
  lappend chains $index $head $order
}

# each chain visits its flops leaf net by leaf net, so that a flop's scan input comes from a flop on
# the same clock net, without the skew between branches that hold cells would otherwise pay for
foreach {index head order} $chains {
  set groups [dict create]
  foreach flop $order {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set position [location [$head getInst]]
  set new_order {}
  while {[dict size $groups]} {
    set nearest ""
    set nearest_distance 1e18
    dict for {clock members} $groups {
      foreach flop $members {
        set each [distance $position [location $flop]]
        if {$each < $nearest_distance} {
          set nearest $clock
          set nearest_distance $each
        }
      }
    }
    set members [dict get $groups $nearest]
    dict unset groups $nearest
    while {[llength $members]} {
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $members]} {incr i} {
        set each [distance $position [location [lindex $members $i]]]
        if {$each < $best_distance} {
          set best $i
          set best_distance $each
        }
      }
      set flop [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend new_order $flop
      set position [location $flop]
    }
  }

  # a synchronizer's first stage never ends a chain: the last flop that is none moves to the end
  for {set last [expr {[llength $new_order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match *meta* [[lindex $new_order $last] getName]]} {
      break
    }
  }
  if {$last < 0} {
    error "chain $index holds only synchronizer first stages"
  }
  set new_order [concat [lreplace $new_order $last $last] [list [lindex $new_order $last]]]

  # stitch again: the chain's input net to the first SI, each QN to the next SI, the last QN to scan_out
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_tail [lindex $order end]
  set tail [tail_load [[$old_tail findITerm QN] getNet] $port]
  set old_loads [functional_loads [[$old_tail findITerm QN] getNet]]
  set net [$head getNet]
  foreach flop $new_order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net
  if {[functional_loads [[$old_tail findITerm QN] getNet]] ne $old_loads} {
    error "chain $index: the loads of [$old_tail getName] changed when its chain moved"
  }

  set before 0.0
  set after 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set before [expr {$before + [distance [location [lindex $order $i-1]] [location [lindex $order $i]]]}]
    set after [expr {$after + [distance [location [lindex $new_order $i-1]] [location [lindex $new_order $i]]]}]
  }
  set changes 0
  for {set i 1} {$i < [llength $new_order]} {incr i} {
    if {[[[lindex $new_order $i-1] findITerm CLK] getNet] ne [[[lindex $new_order $i] findITerm CLK] getNet]} {
      incr changes
    }
  }
  puts [format "chain %s: %d flops, %d clock nets, wire %.0f um before, %.0f um after" \
    $index [llength $new_order] [expr {$changes + 1}] $before $after]
}

# buffers and inverters that fed only a scan input before the chains moved
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
