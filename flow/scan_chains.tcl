set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the chains' own ports: scan outputs that the netlist drives with a constant
proc constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {[string match BUF* $master]} {
      return [constant_driver [[$inst findITerm A] getNet]]
    }
  }
  return 0
}
set free {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index] && [constant_driver [$bterm getNet]]} {
    lappend free $index
  }
}
set free [lsort -integer $free]

# chains of one clock each, in the order of the free ports, as many as the level has for that clock
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set chains {}
set next_port 0
foreach {clock count} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }

  # strips from west to east, each walked away from its ports on its west half and back on its east half
  set flops [lsort -real -index 1 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set index [lindex $free $next_port]
    incr next_port
    set members [lrange $flops [expr {$strip * $per_chain}] [expr {($strip + 1) * $per_chain - 1}]]
    set half [expr {[llength $members] / 2}]
    set away increasing
    set back decreasing
    if {$index ne "" && [[[$block findBTerm "scan_in\[$index\]"] getBBox] yMin] > $middle} {
      set away decreasing
      set back increasing
    }
    set west [lsort -real -$away -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -real -$back -index 2 [lrange $members $half end]]
    set order [lmap flop [concat $west $east] { lindex $flop 0 }]

    # a synchronizer's first stage feeds its second stage alone, so it never ends a chain
    if {[string match *meta* [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend chains $clock $order
  }
}
if {[llength $chains] / 2 != [llength $free]} {
  error "[expr {[llength $chains] / 2}] chains planned for [llength $free] free scan ports"
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
foreach index $free {clock order} $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  puts "chain $index on $clock: [llength $order] flops"

  # drop the constant's buffers and tie cell once nothing reads them
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}
