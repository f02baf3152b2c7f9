set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# spare gates of each cluster
# the kit has no mux, so an AO22 stands in for one, with a spare inverter giving its select's complement
set gates {
  inv INVx1_ASAP7_75t_R 16
  nand NAND2x1_ASAP7_75t_R 10
  nor NOR2x1_ASAP7_75t_R 10
  xor XOR2x1_ASAP7_75t_R 8
  mux AO22x1_ASAP7_75t_R 8
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# clusters beside the modules most likely to change, with their scan flops by clock
set clusters {
  checker u_checker {core_clk 10}
  host u_host {fab_clk 8 core_clk 2}
  seq u_seq {core_clk 10}
  out u_out {core_clk 10}
}

# one tie cell for every few spares
# spares go on a lattice loose enough that legalization moves the placed logic little
set spares_per_tie 6
set step_x [expr {round(2.16 * $micron)}]
set step_rows 4
set reach [expr {round(30.0 * $micron)}]

set scan_enable [[$block findBTerm scan_en] getNet]
set core [$block getCoreArea]
set widest [$flop_master getWidth]
foreach {kind name count} $gates {
  set widest [expr {max($widest, [[$db findMaster $name] getWidth])}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# a place for a spare: inside the core, within one row, and over no macro
set taken {}
proc free_place {x y row} {
  if {[dict exists $::taken $x,$y]} {
    return 0
  }
  set right [expr {$x + $::widest}]
  set top [expr {$y + $::row_height}]
  if {$x < [$::core xMin] || $right > [$::core xMax] || $y < [$::core yMin] || $top > [$::core yMax]} {
    return 0
  }
  set box [$row getBBox]
  if {$y != [$box yMin] || $x < [$box xMin] || $right > [$box xMax]} {
    return 0
  }
  foreach macro $::macros {
    if {$x < [$macro xMax] && $right > [$macro xMin] && $y < [$macro yMax] && $top > [$macro yMin]} {
      return 0
    }
  }
  return 1
}

set table [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $table "name cell cluster x y"
foreach {cluster module flops} $clusters {

  # the cluster's centre: a given place (um), or the median of the module's placed cells
  if {[info exists ::env(SPARE_CENTRES)] && [dict exists $::env(SPARE_CENTRES) $cluster]} {
    lassign [dict get $::env(SPARE_CENTRES) $cluster] centre_x centre_y
    set centre_x [expr {round($centre_x * $micron)}]
    set centre_y [expr {round($centre_y * $micron)}]
  } else {
    set x_centres {}
    set y_centres {}
    foreach inst [$block getInsts] {
      if {[string match "$module.*" [$inst getName]] && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend x_centres [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend y_centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $x_centres] == 0} {
      error "spare cells: $module has no placed cells to put the $cluster cluster beside"
    }
    set centre_x [lindex [lsort -integer $x_centres] [expr {[llength $x_centres] / 2}]]
    set centre_y [lindex [lsort -integer $y_centres] [expr {[llength $y_centres] / 2}]]
  }

  # the spares in turn by kind, so that each tie's group holds a mix
  set kinds {}
  foreach {kind name count} $gates {
    lappend kinds [list $kind [$db findMaster $name] $count ""]
  }
  foreach {clock count} $flops {
    set net [[$block findBTerm $clock] getNet]
    lappend kinds [list flop $flop_master $count $net]
  }
  set order {}
  set left 1
  while {$left} {
    set left 0
    set next {}
    foreach entry $kinds {
      lassign $entry kind master count net
      if {$count > 0} {
        lappend order [list $kind $master $net]
        incr count -1
        incr left
      }
      lappend next [list $kind $master $count $net]
    }
    set kinds $next
  }
  set ties [expr {int(ceil(double([llength $order]) / $spares_per_tie))}]
  set needed [expr {[llength $order] + $ties}]

  # the lattice's free places nearest the centre, walked row by row to keep each tie's group together
  set places {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {abs($y - $centre_y) > $reach || (($y - [$core yMin]) / $row_height) % $step_rows} {
      continue
    }
    set x [expr {[$box xMin] + (max($centre_x - $reach - [$box xMin], 0) / $step_x) * $step_x}]
    for {} {$x <= $centre_x + $reach} {incr x $step_x} {
      if {[free_place $x $y $row]} {
        lappend places [list $x $y [$row getOrient] [expr {hypot($x - $centre_x, $y - $centre_y)}]]
      }
    }
  }
  if {[llength $places] < $needed} {
    error [format "spare cells: %d free places within %.0f um of %s, %d needed" \
      [llength $places] [expr {double($reach) / $micron}] $module $needed]
  }
  set places [lrange [lsort -real -index 3 $places] 0 [expr {$needed - 1}]]
  foreach place $places {
    dict set taken [lindex $place 0],[lindex $place 1] 1
  }
  set walk {}
  set rows_seen 0
  foreach y [lsort -integer -unique [lmap place $places { lindex $place 1 }]] {
    set row_places [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 $places $y]]
    if {$rows_seen % 2} {
      set row_places [lreverse $row_places]
    }
    lappend walk {*}$row_places
    incr rows_seen
  }

  # a tie, then its spares: every gate input and flop D on the tie, each flop's clock pin on its clock's
  # net and SE on the shift enable, SI for the chains and outputs open
  set numbers [dict create]
  set made [dict create]
  set tie_net ""
  set kept {}
  set index 0
  foreach place $walk {
    lassign $place x y orient
    if {$index % ($spares_per_tie + 1) == 0} {
      set number [expr {$index / ($spares_per_tie + 1)}]
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$number]
      set tie_net [odb::dbNet_create $block spare_${cluster}_tie_${number}_low]
      [$tie findITerm L] connect $tie_net
      set inst $tie
      set kind tie
      lappend kept $tie_net
    } else {
      lassign [lindex $order [expr {$index - $index / ($spares_per_tie + 1) - 1}]] kind master clock_net
      set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
      dict set numbers $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$number]
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm QN] connect [odb::dbNet_create $block spare_${cluster}_flop_${number}_out]
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$kind ne "flop"} {
      lappend kept $inst
    }
    puts $table [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $cluster \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    dict incr made $kind
    incr index
  }

  # gates, ties and their nets are kept from repair once wired; flops stay free, or the tree builder
  # stops at them
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts [format "spare cells: %s beside %s at (%.1f, %.1f) um, %s" $cluster $module \
    [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}] \
    [join [lmap {kind count} $made { format "%d %s" $count $kind }] ", "]]
}
close $table
global_connect

# the share of the level's own cells, taps and ties aside
set own 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|TIE)} [$master getName]]} {
    continue
  }
  incr own
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
puts [format "spare cells: %d of %d cells, %.2f%%" $spares $own [expr {100.0 * $spares / $own}]]
