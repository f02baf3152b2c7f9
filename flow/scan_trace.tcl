set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set level [$block getName]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL  $text"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# the chains of each hardened block, as its own trace wrote them
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  foreach {master table} $::env(BLOCK_CHAINS) {
    set file [open $table]
    foreach line [split [read $file] \n] {
      if {[string is integer -strict [lindex $line 0]]} {
        lassign $line index length inversions clock
        dict set block_chains $master $index [list $length $inversions $clock]
      }
    }
    close $file
  }
}

# loads of a net through buffers and inverters, each with the inversions on its way
proc loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
      }
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

# what drives a net, back through buffers, inverters and clock gates: a port, a cell or nothing,
# with the inversions on the way
proc driver {net} {
  if {$net eq "NULL"} {
    return {open 0}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      lassign [driver [[$inst findITerm A] getNet]] root inversions
      return [list $root [expr {$inversions + [is_inverter $inst]}]]
    }
    if {[string match ICG* $master]} {
      return [driver [[$inst findITerm CLK] getNet]]
    }
    return [list "[$inst getName] ($master)" 0]
  }
  return {open 0}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc clock_of {iterm} {
  lassign [driver [$iterm getNet]] root inversions
  if {$inversions % 2} {
    return "$root inverted"
  }
  return $root
}

# flops, clock gates and blocks
set flops {}
set unscanned {}
set gates {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend unscanned $inst
  } elseif {[string match ICG* $name]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend blocks $inst
  }
}
if {[llength $unscanned]} {
  fault "[llength $unscanned] flops without scan, such as [[lindex $unscanned 0] getName]"
}

# shift enable of every scan flop, clock gate and block
set enables {}
foreach inst $flops {
  lappend enables [$inst findITerm SE]
}
foreach inst $gates {
  lappend enables [$inst findITerm SE]
}
foreach inst $blocks {
  if {[dict exists $block_chains [[$inst getMaster] getName]]} {
    lappend enables [$inst findITerm scan_en]
  }
}
set off_enable 0
foreach iterm $enables {
  lassign [driver [$iterm getNet]] root inversions
  if {$root ne "scan_en" || $inversions % 2} {
    if {$off_enable == 0} {
      fault "[[$iterm getInst] getName] takes [[$iterm getMTerm] getName] from $root with $inversions inversions, not from scan_en"
    }
    incr off_enable
  }
}
if {$off_enable > 1} {
  fault "[expr {$off_enable - 1}] more shift enables not from scan_en"
}

# walk each chain from its scan_in to the port that it reaches
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index $bterm]
  }
}
set chained {}
set used_blocks {}
set chains_by_clock {}
set table [open $::env(CHAINS) w]
puts $table "index length inversions clock first last"
foreach port [lsort -integer -index 0 $ports] {
  lassign $port index bterm
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set clocks {}
  set elements {}
  set end ""
  while {$net ne "NULL"} {
    set sinks {}
    foreach load [loads $net $inversions] {
      set object [lindex $load 0]
      if {[$object getObjectType] == [$bterm getObjectType]} {
        if {[string match scan_out* [$object getName]]} {
          lappend sinks $load
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend sinks $load
      } elseif {[string match scan_in* [[$object getMTerm] getName]] && [[[$object getInst] getMaster] isBlock]} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] scan inputs on net [$net getName]"
      break
    }
    lassign [lindex $sinks 0] object inversions
    if {[$object getObjectType] == [$bterm getObjectType]} {
      set end [$object getName]
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict exists $chained $name]} {
        set end "a loop at $name"
        break
      }
      dict set chained $name $index
      lappend elements $name
      lappend clocks [clock_of [$inst findITerm CLK]]
      incr length
      incr inversions
      set net [[$inst findITerm QN] getNet]
      continue
    }

    # a hardened block's chain, from the pin where it enters to the pin of the same number
    set master [[$inst getMaster] getName]
    regexp {\[([0-9]+)\]$} [[$object getMTerm] getName] -> inner
    if {![dict exists $block_chains $master $inner] || [dict exists $used_blocks "$name $inner"]} {
      set end "block pin $name/[[$object getMTerm] getName]"
      break
    }
    dict set used_blocks "$name $inner" $index
    lassign [dict get $block_chains $master $inner] block_length block_inversions block_clock
    if {[regexp {_([0-9]+)$} $name -> number]} {
      set planned [expr {$number * [dict size [dict get $block_chains $master]] + $inner}]
      if {$planned != $index} {
        fault "chain $index enters $name on chain $inner, which scan_in\[$planned\] must carry"
      }
    }
    lappend elements "$name/$inner"
    lappend clocks [clock_of [$inst findITerm $block_clock]]
    incr length $block_length
    incr inversions $block_inversions
    set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
  }

  set clocks [lsort -unique $clocks]
  set first [lindex $elements 0]
  set last [lindex $elements end]
  puts "chain $index: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}] ($inversions inversions), clock $clocks, from [plain $first] to [plain $last], ends at $end"
  if {$end ne "scan_out\[$index\]"} {
    fault "chain $index ends at $end after $length flops"
    continue
  }
  if {[llength $clocks] != 1} {
    fault "chain $index mixes clocks $clocks"
  } elseif {[string match "* inverted" [lindex $clocks 0]]} {
    fault "chain $index shifts on the falling edge of [lindex [lindex $clocks 0] 0]"
  }
  if {$length > 1000} {
    fault "chain $index holds $length flops, over 1,000"
  }
  if {$length == 0} {
    fault "chain $index holds no flop"
  }
  if {[string match *meta* $last]} {
    fault "chain $index ends on the first stage of a synchronizer, [plain $last]"
  }
  puts $table [join [list $index $length $inversions [lindex $clocks 0] [plain $first] [plain $last]]]
  dict lappend chains_by_clock [lindex $clocks 0] $index
}
close $table

# every scan flop and every chain of each block on exactly one chain
set loose [expr {[llength $flops] - [dict size $chained]}]
if {$loose} {
  foreach inst $flops {
    if {![dict exists $chained [$inst getName]]} {
      fault "$loose scan flops on no chain, such as [$inst getName]"
      break
    }
  }
}
foreach inst $blocks {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_chains $master]} {
    foreach inner [dict keys [dict get $block_chains $master]] {
      if {![dict exists $used_blocks "[$inst getName] $inner"]} {
        fault "chain $inner of [$inst getName] is on no chain"
      }
    }
  }
}

# chains per clock as planned
if {[info exists ::env(SCAN_CHAINS)]} {
  foreach {clock count} $::env(SCAN_CHAINS) {
    set found [expr {[dict exists $chains_by_clock $clock] ? [llength [dict get $chains_by_clock $clock]] : 0}]
    if {$found != $count} {
      fault "$found chains on $clock, planned $count"
    }
  }
}

puts "scan flops: [llength $flops], chained: [dict size $chained], clock gates: [llength $gates]"
if {[llength $faults]} {
  puts "scan trace of $level: [llength $faults] faults"
  exit 1
}
puts "scan trace of $level: [llength $ports] chains complete"
