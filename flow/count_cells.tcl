foreach name {ODB SYNTH OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {[file extension $::env(OUT)] eq ".tsv"} {
  error "OUT must not end in .tsv, because the table goes beside it"
}
set table_path [file rootname $::env(OUT)].tsv
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "$::env(ODB) holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# names are compared without the escapes that the layout keeps before brackets
proc plain {name} {
  string map {\\ {}} $name
}

# a cell's function, whatever its drive, threshold or scan swap
proc cell_function {master} {
  regsub {_ASAP7.*$} $master {} function
  regsub {x[0-9p]+[a-z]*$} $function {} function
  string map {CKINVDC INV SDFH DFFHQN SDFL DFFLQN} $function
}

# synthesized instances
set synthesized {}
foreach netlist $::env(SYNTH) {
  set file [open $netlist]
  set count 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+?)\s*\($} $line -> master name]} {
      dict lappend synthesized $name [cell_function $master]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "$netlist names no instance"
  }
  puts "synthesis netlist $netlist: $count instances"
}

# cells that the ECO added
set eco_cells {}
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
  set file [open $::env(ECO_CELLS)]
  foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      error "$::env(ECO_CELLS) names $name, which the layout does not hold"
    }
    dict set eco_cells [plain $name] 1
  }
  close $file
  if {[dict size $eco_cells] == 0} {
    error "$::env(ECO_CELLS) names no cell"
  }
}

# origins in the order of the report: key, group, label
set repair_kinds {rebuffer load max wire split input output}
set origins {
  {macro tile} {macros} {tiles}
  {macro sram} {macros} {SRAMs}
  {synthesized register} {synthesized logic} {registers}
  {synthesized clock_gate} {synthesized logic} {clock gates (ICG)}
  {synthesized tie} {synthesized logic} {ties}
  {synthesized logic} {synthesized logic} {other logic}
  {eco register} {ECO logic} {registers}
  {eco logic} {ECO logic} {other logic}
  {rebuilt logic} {logic rebuilt by repair} {remap, clone, split}
  {clock tree} {clock tree} {tree buffers and loads}
  {clock tap} {clock tree} {SRAM clock taps}
  {hold hold} {hold cells} {hold repair (hold)}
  {hold eco} {hold cells} {ECO delay cells}
}
foreach kind $repair_kinds {
  lappend origins [list buffer $kind] {repair buffers} $kind
}
foreach kind $repair_kinds {
  lappend origins [list eco_buffer $kind] {repair buffers} "ECO $kind"
}
lappend origins {spare spare} {spares} {gates and flops} \
  {spare tie} {spares} {their tie cells} \
  {tool tie} {ties} {added by the tools} \
  {physical tap} {physical} {taps (TAPCELL)} \
  {physical fill} {physical} {fill (FILLER)} \
  {physical decap} {physical} {decap (DECAP)}
foreach {origin group label} $origins {
  set cell_count($origin) 0
  set cell_area($origin) 0.0
}

proc is_buffer_master {master} {
  regexp {^(BUF|HB)} $master
}

proc is_register_master {master} {
  regexp {^(S?DF|ASYNC_DF|DHL|DLL)} $master
}

proc repair_kind {name} {
  foreach kind $::repair_kinds {
    if {[string match $kind* $name]} {
      return $kind
    }
  }
  return ""
}

# tiles are the hardened blocks, and every other macro is an SRAM
set tile_master mxu_tile
set tiles {}
set srams {}

# every instance to its origin
set leftover {}
set renamed {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set kind [repair_kind $name]
  if {[[$inst getMaster] isBlock]} {
    if {$master eq $tile_master} {
      set origin {macro tile}
      lappend tiles $inst
    } else {
      set origin {macro sram}
      lappend srams $inst
    }
  } elseif {[string match TAPCELL* $master]} {
    set origin {physical tap}
  } elseif {[string match FILLER* $master]} {
    set origin {physical fill}
  } elseif {[string match DECAP* $master]} {
    set origin {physical decap}
  } elseif {[dict exists $eco_cells $name]} {
    # the ECO's repair keeps its own names, which rank above the master
    if {$kind ne "" && [is_buffer_master $master]} {
      set origin [list eco_buffer $kind]
    } elseif {[string match HB* $master]} {
      set origin {hold eco}
    } elseif {[is_register_master $master]} {
      set origin {eco register}
    } else {
      set origin {eco logic}
    }
  } elseif {[dict exists $synthesized $name]} {
    if {[cell_function $master] ni [dict get $synthesized $name]} {
      lappend renamed "$name ($master)"
    }
    if {[string match ICG* $master]} {
      set origin {synthesized clock_gate}
    } elseif {[is_register_master $master]} {
      set origin {synthesized register}
    } elseif {[string match TIE* $master]} {
      set origin {synthesized tie}
    } else {
      set origin {synthesized logic}
    }
  } elseif {[regexp {^(remap|clone)} $name] || ([string match split* $name] && ![is_buffer_master $master])} {
    set origin {rebuilt logic}
  } elseif {[regexp {^(clkbuf|clkload|clkinv)} $name]} {
    set origin {clock tree}
  } elseif {[string match clock_tap_* $name]} {
    set origin {clock tap}
  } elseif {[string match hold* $name]} {
    set origin {hold hold}
  } elseif {$kind ne ""} {
    set origin [list buffer $kind]
  } elseif {[string match spare_* $name] && [string match TIE* $master]} {
    set origin {spare tie}
  } elseif {[string match spare_* $name]} {
    set origin {spare spare}
  } elseif {[string match TIE* $master]} {
    set origin {tool tie}
  } else {
    regexp {^_?[A-Za-z]*} $name prefix
    set origin [list leftover $prefix]
    if {![info exists cell_count($origin)]} {
      set cell_count($origin) 0
      set cell_area($origin) 0.0
      lappend leftover $prefix $name
    }
  }
  set origin_of($inst) $origin
  set origin_by_name($name) $origin
  incr cell_count($origin)
  set cell_area($origin) [expr {$cell_area($origin) + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}

# floorplan regions from the macros: two rows of tiles, the spine between them and the SRAM band north
foreach tile $tiles {
  dict lappend rows [[$tile getBBox] yMin] $tile
}
if {[llength $tiles] == 0 || [dict size $rows] != 2} {
  error "the tiles stand in [dict size $rows] rows, where the regions need two"
}
foreach {row_y row_tiles} [lsort -stride 2 -integer -decreasing [dict get $rows]] row_name {north south} {
  set edges {}
  foreach tile $row_tiles {
    lappend edges [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]]
  }
  set row_edges($row_name) [lsort -integer -index 0 $edges]
  set row_bottom($row_name) [tcl::mathfunc::min {*}[lmap tile $row_tiles {[$tile getBBox] yMin}]]
  set row_top($row_name) [tcl::mathfunc::max {*}[lmap tile $row_tiles {[$tile getBBox] yMax}]]
}
foreach sram $srams {
  if {[[$sram getBBox] yMin] < $row_top(north)} {
    error "[plain [$sram getName]] stands below the north row of tiles, so the SRAM band is not found"
  }
}

proc row_region {row x} {
  set column 0
  foreach edge $::row_edges($row) {
    lassign $edge left right
    if {$x < $left} {
      return [expr {$column == 0 ? "$row row, west edge" : "$row channel [expr {$column - 1}]/$column"}]
    }
    if {$x <= $right} {
      return "$row row, over tile $column"
    }
    incr column
  }
  return "$row row, east edge"
}

proc region {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $::row_top(north)} {
    return "SRAM band"
  } elseif {$y >= $::row_bottom(north)} {
    return [row_region north $x]
  } elseif {$y >= $::row_top(south)} {
    return "spine"
  } elseif {$y >= $::row_bottom(south)} {
    return [row_region south $x]
  }
  return "south edge"
}

set regions [list "SRAM band" "north row, west edge"]
foreach row {north south} {
  if {$row eq "south"} {
    lappend regions "spine" "south row, west edge"
  }
  for {set column 1} {$column < [llength $row_edges($row)]} {incr column} {
    lappend regions "$row channel [expr {$column - 1}]/$column"
  }
  lappend regions "$row row, east edge"
}
lappend regions "south edge"

# buffer chains: buffers and delay cells off the clock tree pass a signal on
proc passes_on {inst} {
  expr {[is_buffer_master [[$inst getMaster] getName]] && [lindex $::origin_of($inst) 0] ne "clock"}
}

proc chain_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root {open {}}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[passes_on $inst]} {
        set root [chain_root [[$inst findITerm A] getNet]]
      } else {
        set root [list pin $iterm]
      }
    }
  }
  set ::root_of($net) $root
}

proc chain_ends {net} {
  if {[info exists ::ends_of($net)]} {
    return $::ends_of($net)
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_on $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend ends {*}[chain_ends $next]
      }
    } else {
      lappend ends [list pin $iterm]
    }
  }
  set ::ends_of($net) $ends
}

# what a chain's end or root pin is: SI, D, register, SRAM, tile, logic or port
proc pin_kind {end} {
  lassign $end type object
  if {$type ne "pin"} {
    return $type
  }
  set origin [lindex $::origin_of([$object getInst]) 1]
  set pin [[$object getMTerm] getName]
  if {$origin eq "register"} {
    return [expr {$pin in {SI D} ? $pin : "register"}]
  }
  if {$origin in {sram tile}} {
    return $origin
  }
  return logic
}

# a bus is named by its register, port or macro pin, with the bit index stripped
proc bus_name {end} {
  lassign $end type object
  if {$type eq "port"} {
    return [regsub {\[\d+\]$} [$object getName] {}]
  }
  set name [plain [[$object getInst] getName]]
  switch [pin_kind $end] {
    SI - D - register {
      return [regsub {\[\d+\]$} [regsub {\$.*$} $name {}] {}]
    }
    sram - tile {
      return "$name/[regsub {\[\d+\]$} [[$object getMTerm] getName] {}]"
    }
  }
  return ""
}

# the register or macro behind a root, back through the inverters that follow every register's QN
proc root_bus {root} {
  for {set step 0} {$step < 8} {incr step} {
    lassign $root type object
    if {$type ne "pin"} {
      break
    }
    set inst [$object getInst]
    if {![string match INV* [[$inst getMaster] getName]]} {
      break
    }
    set root [chain_root [[$inst findITerm A] getNet]]
  }
  list [bus_name $root] [pin_kind $root]
}

# a logic cone's nets have no names, so the cone is named by the bus that most of its nearest
# registers, macros or ports belong to
proc cone_bus {ends} {
  set seen {}
  for {set level 0} {$level < 12 && [llength $ends] > 0} {incr level} {
    set found {}
    set next {}
    foreach end $ends {
      set bus [bus_name $end]
      if {$bus ne ""} {
        dict incr found [list $bus [pin_kind $end]]
        continue
      }
      set inst [[lindex $end 1] getInst]
      if {[dict exists $seen $inst] || [llength $next] > 2000} {
        continue
      }
      dict set seen $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next {*}[chain_ends [$iterm getNet]]
        }
      }
    }
    if {[dict size $found] > 0} {
      return [lindex [lsort -stride 2 -index 1 -integer -decreasing $found] 0]
    }
    set ends $next
  }
  return {}
}

# repair buffers by bus and by region
set buffers {}
foreach inst [$block getInsts] {
  if {[lindex $origin_of($inst) 0] in {buffer eco_buffer}} {
    lappend buffers $inst
  }
}
foreach inst $buffers {
  set kind [lindex $origin_of($inst) 1]
  set root [chain_root [[$inst findITerm A] getNet]]
  set ends [chain_ends [[$inst findITerm Y] getNet]]
  set end_kinds [lsort -unique [lmap end $ends {pin_kind $end}]]
  lassign [root_bus $root] bus source
  if {$end_kinds eq "SI"} {
    set bus "scan chains"
    set source "scan"
  } elseif {$source eq "port"} {
    set source "input port"
  } elseif {"port" in $end_kinds} {
    set bus [bus_name [lsearch -inline -index 0 $ends port]]
    set source "output port"
  } elseif {$bus eq ""} {
    lassign [cone_bus $ends] bus source
    set source [expr {$source in {sram tile port} ? "logic to $source" : "logic to register"}]
  }
  if {$bus eq ""} {
    set bus "unnamed logic"
    set source logic
  }
  incr bus_count($bus)
  set bus_source($bus) $source
  incr region_count([region $inst],$origin_of($inst))
  incr region_count([region $inst],all)
}

# the weight buses, found from the SRAMs by their connections: the weight SRAMs are those whose read
# outputs reach the weight path's read registers, and each register stage on to the tiles is the set of
# registers whose data inputs the stage before reaches through logic
proc data_registers {insts} {
  set registers {}
  set seen {}
  set front {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set origin [lindex $::origin_of($inst) 0]
        if {[[$inst getMaster] isBlock] || $origin eq "clock"} {
          continue
        }
        if {[is_register_master [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set registers $inst 1
          }
        } elseif {![dict exists $seen $inst]} {
          dict set seen $inst 1
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  dict keys $registers
}

proc register_buses {registers} {
  lsort -unique [lmap inst $registers {regsub {\[\d+\]$} [regsub {\$.*$} [plain [$inst getName]] {}] {}}]
}

set weight_srams {}
foreach sram $srams {
  set read_registers [data_registers [list $sram]]
  set names [lmap inst $read_registers {plain [$inst getName]}]
  if {[llength $names] == 0 || [lsearch -not -glob $names u_weight_path.weight_read_word*] >= 0} {
    continue
  }
  set name [plain [$sram getName]]
  lappend weight_srams $name
  set spine_registers [data_registers $read_registers]
  set port_registers [data_registers $spine_registers]
  set weight_buses($name,read) [register_buses $read_registers]
  set weight_buses($name,spine) [register_buses $spine_registers]
  set weight_buses($name,port) [register_buses $port_registers]
}

# hold cells by the pins they serve
set serve_kinds {SI D sram tile other}
foreach kind $serve_kinds {
  set served_cells($kind) 0
  set served_pins($kind) 0
}
set hold_cells 0
set hold_mixed 0
foreach inst [$block getInsts] {
  if {[lindex $origin_of($inst) 0] ne "hold"} {
    continue
  }
  incr hold_cells
  set kinds {}
  foreach end [chain_ends [[$inst findITerm Y] getNet]] {
    set kind [pin_kind $end]
    if {$kind ni $serve_kinds} {
      incr other_pins($kind)
      set kind other
    }
    incr served_pins($kind)
    if {$kind ni $kinds} {
      lappend kinds $kind
      incr served_cells($kind)
    }
  }
  if {[llength $kinds] > 1} {
    incr hold_mixed
  }
}

# power by group, from the sign-off run's power of every instance at its corner under the workload
set power_groups {
  clock {clock network (tree, taps, clock gates)}
  register {registers}
  combinational {combinational (synthesized, ECO and rebuilt logic, ties)}
  buffer {repair buffers}
  hold {hold cells}
  spare {spares}
  physical {taps and fill}
  leftover {left over}
  tile {tiles}
  sram {SRAMs}
}
foreach {group label} $power_groups {
  set group_mw($group) 0.0
}

proc power_group {origin} {
  switch -glob -- $origin {
    {clock *} - {synthesized clock_gate} { return clock }
    {* register} { return register }
    {synthesized *} - {eco logic} - {rebuilt logic} - {tool tie} { return combinational }
    {buffer *} - {eco_buffer *} { return buffer }
    {hold *} { return hold }
    {spare *} { return spare }
    {physical *} { return physical }
    {macro *} { return [lindex $origin 1] }
  }
  return leftover
}

set power_run [expr {[info exists ::env(POWER_DIR)] && $::env(POWER_DIR) ne ""}]
if {$power_run} {
  if {![info exists ::env(REPORT_JSON)] || $::env(REPORT_JSON) eq ""} {
    error "POWER_DIR is set without REPORT_JSON"
  }
  set power_table $::env(POWER_DIR)/instances.tsv
  set file [open $power_table]
  if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$power_table does not begin with the header of the sign-off's power table"
  }
  set part_w [dict create internal 0.0 switching 0.0 leakage 0.0]
  set line_number 1
  while {[gets $file line] >= 0} {
    incr line_number
    set fields [split $line \t]
    lassign $fields name cell internal switching leakage total
    if {[llength $fields] != 6 || ![string is double -strict $internal] || ![string is double -strict $switching] \
        || ![string is double -strict $leakage] || ![string is double -strict $total]} {
      error "$power_table line $line_number is not an instance, a cell and four powers"
    }
    if {![info exists origin_by_name($name)]} {
      error "$power_table line $line_number names $name, which the layout does not hold"
    }
    if {[info exists powered($name)]} {
      error "$power_table names $name twice"
    }
    set powered($name) 1
    set group [power_group $origin_by_name($name)]
    set group_mw($group) [expr {$group_mw($group) + 1e3 * $total}]
    dict set part_w internal [expr {[dict get $part_w internal] + $internal}]
    dict set part_w switching [expr {[dict get $part_w switching] + $switching}]
    dict set part_w leakage [expr {[dict get $part_w leakage] + $leakage}]
  }
  close $file
  if {[array size powered] != [array size origin_by_name]} {
    error "$power_table holds [array size powered] of the layout's [array size origin_by_name] instances"
  }
  set liberty_sram_mw $group_mw(sram)
  set liberty_tile_mw $group_mw(tile)

  # the sign-off adds each macro's stated power to what its Liberty gives, and the tiles' Liberty gives none
  set repository [file dirname [file dirname [file normalize [info script]]]]
  set configuration [list $repository/signoff/mxu_wide_1200.toml $repository/signoff/mxu_wide_1200.limits.toml]
  if {[info exists ::env(SIGNOFF_CONFIG)] && $::env(SIGNOFF_CONFIG) ne ""} {
    set configuration $::env(SIGNOFF_CONFIG)
  }
  set macro_mw {}
  foreach path $configuration {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set macro_mw $master $milliwatts
      }
    }
    close $file
  }
  # a tile without a stated power counts with its own signed-off run's, as sign-off reads it
  if {![dict exists $macro_mw $tile_master] && [info exists ::env(TILE_REPORT_JSON)] && $::env(TILE_REPORT_JSON) ne ""} {
    set file [open $::env(TILE_REPORT_JSON)]
    set text [read $file]
    close $file
    if {![regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $text -> milliwatts]} {
      error "$::env(TILE_REPORT_JSON) has no figure power_mw"
    }
    dict set macro_mw $tile_master $milliwatts
    set tile_from_run 1
  }
  foreach {group macros} [list tile $tiles sram $srams] {
    set stated_mw($group) 0.0
    foreach inst $macros {
      set master [[$inst getMaster] getName]
      if {[dict exists $macro_mw $master]} {
        set stated_mw($group) [expr {$stated_mw($group) + [dict get $macro_mw $master]}]
        set stated_each($group,$master) [dict get $macro_mw $master]
      }
    }
    set group_mw($group) [expr {$group_mw($group) + $stated_mw($group)}]
  }

  # the run's figures
  set file [open $::env(REPORT_JSON)]
  set text [read $file]
  close $file
  if {![regexp {"figures"\s*:\s*\{([^{}]*)\}} $text -> figures_text]} {
    error "$::env(REPORT_JSON) has no figures"
  }
  set figures {}
  foreach {- key value} [regexp -all -inline {"(\w+)"\s*:\s*(-?[0-9][0-9.eE+-]*)} $figures_text] {
    dict set figures $key $value
  }
  foreach key {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw internal_power_mw switching_power_mw leakage_power_mw} {
    if {![dict exists $figures $key]} {
      error "$::env(REPORT_JSON) has no figure $key"
    }
  }

  # checks, each to the last digit that the report prints
  set tolerance_mw 0.001
  set own_mw 0.0
  foreach group {clock register combinational buffer hold spare physical leftover} {
    set own_mw [expr {$own_mw + $group_mw($group)}]
  }
  set total_mw [expr {$own_mw + $group_mw(tile) + $group_mw(sram)}]
  set checks [list \
    "internal, switching and leakage of every instance against the run's" \
      [expr {1e3 * ([dict get $part_w internal] + [dict get $part_w switching] + [dict get $part_w leakage])}] \
      [expr {[dict get $figures internal_power_mw] + [dict get $figures switching_power_mw] + [dict get $figures leakage_power_mw]}] \
    "the top's own groups against the run's clock, sequential and combinational" \
      $own_mw \
      [expr {[dict get $figures clock_power_mw] + [dict get $figures sequential_power_mw] + [dict get $figures combinational_power_mw]}] \
    "tiles and SRAMs against the run's macro power" \
      [expr {$group_mw(tile) + $group_mw(sram)}] [dict get $figures macro_power_mw] \
    "all groups against the run's total" \
      $total_mw [dict get $figures power_mw]]
  set power_failed 0
  set check_lines {}
  foreach {label sum figure} $checks {
    set verdict pass
    if {abs($sum - $figure) > $tolerance_mw} {
      set verdict FAIL
      set power_failed 1
    }
    lappend check_lines [list $label [format %.3f $sum] [format %.3f $figure] $verdict]
    puts [format "power check %-4s %10.3f mW against %10.3f mW: %s" $verdict $sum $figure $label]
  }
}

# report
proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc list_table {headers rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row [linsert $rows 0 $headers] {
    set first 1
    foreach cell $row {
      lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  lappend lines ""
  join $lines \n
}

proc heading {text mark} {
  return "$text\n[string repeat $mark [string length $text]]\n"
}

# another count's table, such as a released top's, whose cells stand beside these
set reference {}
if {[info exists ::env(REFERENCE)] && $::env(REFERENCE) ne ""} {
  set file [open $::env(REFERENCE)]
  foreach line [lrange [split [read $file] \n] 1 end] {
    lassign [split $line \t] section item measure value
    if {$measure in {cells buffers}} {
      dict set reference "$section\t$item" $value
    }
  }
  close $file
  if {[dict size $reference] == 0} {
    error "$::env(REFERENCE) holds no count"
  }
}

# a count and, where a reference is read, its figure there and the change, marked where it grows by more than 10%
proc beside {section item count} {
  set cells [list [thousands $count]]
  if {[dict size $::reference] == 0} {
    return $cells
  }
  if {![dict exists $::reference "$section\t$item"]} {
    return [concat $cells {"" ""}]
  }
  set before [dict get $::reference "$section\t$item"]
  set change [expr {$count - $before}]
  set text [format %+d $change]
  if {$before > 0} {
    append text [format " (%+.1f%%)" [expr {100.0 * $change / $before}]]
  }
  if {$change > 0.1 * $before} {
    append text " \\*"
  }
  concat $cells [list [thousands $before] $text]
}
set reference_headers {}
if {[dict size $reference] > 0} {
  set reference_headers [list "Reference" "Change"]
}

set tsv_rows {}
proc record {section item measure value} {
  lappend ::tsv_rows [join [list $section $item $measure $value] \t]
}

set report [list [heading "Cells of [$block getName] by origin" =]]
lappend report "Written by ``make count-cells`` (``flow/count_cells.tcl``) from the layout ``$::env(ODB)`` and the synthesis\
[join [lmap netlist $::env(SYNTH) {string cat ``$netlist``}] { and }]."
if {[dict size $eco_cells] > 0} {
  lappend report "The ECO's cells are those listed in ``$::env(ECO_CELLS)`` ([thousands [dict size $eco_cells]])."
}
if {[llength $renamed] > 0} {
  lappend report "[thousands [llength $renamed]] cells bear a name of the synthesis netlist with another function\
(such as ``[lindex $renamed 0]``), so the synthesized counts below are not to be trusted."
}
lappend report ""

# origins
set rows {}
set own_count 0
set own_area 0.0
foreach {origin group label} $origins {
  if {[lindex $origin 0] in {eco eco_buffer} || $origin eq {hold eco}} {
    if {$cell_count($origin) == 0} {
      continue
    }
  }
  lappend rows [concat [list $group $label] [beside origin "$group: $label" $cell_count($origin)] [list [format %.1f $cell_area($origin)]]]
  record origin "$group: $label" cells $cell_count($origin)
  record origin "$group: $label" area_um2 [format %.3f $cell_area($origin)]
  if {[lindex $origin 0] ni {macro physical}} {
    incr own_count $cell_count($origin)
    set own_area [expr {$own_area + $cell_area($origin)}]
  }
}
foreach {prefix name} $leftover {
  set origin [list leftover $prefix]
  lappend rows [concat [list "left over" "$prefix* (such as ``$name``)"] [beside origin "left over: $prefix" $cell_count($origin)] [list [format %.1f $cell_area($origin)]]]
  record origin "left over: $prefix" cells $cell_count($origin)
  incr own_count $cell_count($origin)
  set own_area [expr {$own_area + $cell_area($origin)}]
}
set all_count [llength [$block getInsts]]
lappend rows [concat [list "" "the top's own cells (all but macros and physical cells)"] [beside origin "the top's own cells" $own_count] [list [format %.1f $own_area]]]
lappend rows [concat [list "" "all instances"] [beside origin "all instances" $all_count] [list ""]]
record origin "the top's own cells" cells $own_count
record origin "the top's own cells" area_um2 [format %.3f $own_area]
record origin "all instances" cells $all_count
set reference_text ""
if {[dict size $reference] > 0} {
  set reference_text "The reference is the count ``$::env(REFERENCE)``, and a change marked \\* grows by more than 10%.\n"
}
lappend report [heading "Cells by origin" -] $reference_text [list_table [concat {Group Origin Cells} $reference_headers {"Area (µm²)"}] $rows]

# buffers by bus
set buses {}
foreach bus [array names bus_count] {
  lappend buses [list $bus $bus_count($bus)]
}
set buses [lsort -dictionary -index 0 $buses]
set buses [lsort -integer -decreasing -index 1 $buses]
set rows {}
set shown 0
foreach entry [lrange $buses 0 24] {
  lassign $entry bus count
  lappend rows [list ``$bus`` $bus_source($bus) [thousands $count]]
  incr shown $count
}
set buffer_total [llength $buffers]
if {[llength $buses] > 25} {
  lappend rows [list "[expr {[llength $buses] - 25}] other buses" "" [thousands [expr {$buffer_total - $shown}]]]
}
lappend rows [list "all repair buffers" "" [thousands $buffer_total]]
foreach entry $buses {
  lassign $entry bus count
  record bus $bus buffers $count
  record bus $bus source $bus_source($bus)
}
lappend report [heading "Repair buffers by bus" -] \
  "Each buffer's chain is followed back to the pin that drives it and forward to its loads. A chain that\
only joins scan inputs counts as the scan chains, and one between logic cells is named by the registers or\
macros that its cone feeds.\n" \
  [list_table {Bus Source Buffers} $rows]

# buffers of the weight buses: each weight SRAM's write inputs and read outputs, the read and column
# registers in the spine that all weight SRAMs share, and the tile-port registers of the tiles that each feeds
proc bus_buffers {buses} {
  set count 0
  foreach bus $buses {
    if {[info exists ::bus_count($bus)]} {
      incr count $::bus_count($bus)
    }
  }
  return $count
}
set kind_labels {
  write {write inputs (wd_in)}
  read {read outputs (rd_out)}
  control {address and enables (addr_in, ce_in, we_in)}
  spine {spine (read and column registers)}
  port {tile-port weights (wt_data)}
}
foreach {kind label} $kind_labels {
  set kind_total($kind) 0
}
set rows {}
set spine_buses {}
foreach name $weight_srams {
  lappend spine_buses {*}$weight_buses($name,read) {*}$weight_buses($name,spine)
  set kind_buses(write) [list $name/wd_in]
  set kind_buses(read) [list $name/rd_out]
  set kind_buses(control) [list $name/addr_in $name/ce_in $name/we_in]
  set kind_buses(port) $weight_buses($name,port)
  foreach kind {write read control port} {
    set count [bus_buffers $kind_buses($kind)]
    incr kind_total($kind) $count
    lappend rows [concat [list [dict get $kind_labels $kind] ``$name`` [join [lmap bus $kind_buses($kind) {string cat ``$bus``}] {, }] [thousands $count]] \
      [lrange {"" ""} 0 [expr {[llength $reference_headers] - 1}]]]
    record "weight bus" "$name: [dict get $kind_labels $kind]" buffers $count
  }
}
set spine_buses [lsort -unique $spine_buses]
set kind_total(spine) [bus_buffers $spine_buses]
lappend rows [concat [list [dict get $kind_labels spine] "all" [join [lmap bus $spine_buses {string cat ``$bus``}] {, }]] \
  [beside "weight bus" [dict get $kind_labels spine] $kind_total(spine)]]
record "weight bus" [dict get $kind_labels spine] buffers $kind_total(spine)
set weight_total 0
foreach {kind label} $kind_labels {
  if {$kind ne "spine"} {
    lappend rows [concat [list $label "all" ""] [beside "weight bus" "all weight SRAMs: $label" $kind_total($kind)]]
    record "weight bus" "all weight SRAMs: $label" buffers $kind_total($kind)
  }
  incr weight_total $kind_total($kind)
}
lappend rows [concat [list "all weight buses" "" ""] [beside "weight bus" "all weight buses" $weight_total]]
record "weight bus" "all weight buses" buffers $weight_total
lappend report [heading "Repair buffers of the weight buses" -] \
  "The weight SRAMs are found as the macros whose read outputs reach the weight path's read registers, and the\
registers of each further stage as those whose data inputs the stage before reaches. The counts are those of\
the buses above ([llength $weight_srams] weight SRAMs).\n" \
  [list_table [concat {Bus "Weight SRAM" "Buses counted" Buffers} $reference_headers] $rows]

# buffers by region
set kinds {}
foreach {origin group label} $origins {
  if {[lindex $origin 0] in {buffer eco_buffer} && $cell_count($origin) > 0} {
    lappend kinds $origin $label
  }
}
set rows {}
foreach region $regions {
  set row [list $region]
  foreach {kind label} $kinds {
    set count 0
    if {[info exists region_count($region,$kind)]} {
      set count $region_count($region,$kind)
    }
    lappend row [thousands $count]
    record region $region $label $count
  }
  set count 0
  if {[info exists region_count($region,all)]} {
    set count $region_count($region,all)
  }
  lappend row [thousands $count]
  lappend rows $row
}
set over_tiles [lsearch -all -inline [array names region_count] {*over tile*,all}]
if {[llength $over_tiles] > 0} {
  error "repair buffers stand over tiles ([join $over_tiles {, }]), so the regions are misread"
}
lappend report [heading "Repair buffers by region" -] \
  "The regions are read from the macros' places: the band north of the north tiles, the two tile rows\
with their channels and edges, and the spine between the rows.\n" \
  [list_table [concat Region [dict values $kinds] All] $rows]

# hold cells
set labels {SI "scan inputs (SI) of the top's flops" D "data inputs (D) of the top's flops" sram "SRAM inputs" tile "tile inputs" other "other pins"}
set rows {}
foreach kind $serve_kinds {
  lappend rows [list [dict get $labels $kind] [thousands $served_cells($kind)] [thousands $served_pins($kind)]]
  record hold [dict get $labels $kind] cells $served_cells($kind)
  record hold [dict get $labels $kind] pins $served_pins($kind)
}
lappend rows [list "all hold cells" [thousands $hold_cells] ""]
record hold "all hold cells" cells $hold_cells
record hold "serving more than one kind" cells $hold_mixed
set other_text [join [lmap kind [lsort [array names other_pins]] {string cat "$other_pins($kind) [dict get {logic {logic inputs} port {output ports} register {other register pins}} $kind]"}] {, }]
lappend report [heading "Hold cells by what they serve" -] \
  "Hold cells are those of hold repair and the ECO's delay cells. Each is traced forward through buffers and delay cells to the pins where its chain ends.\
A cell that serves several kinds counts under each ([thousands $hold_mixed] do).[expr {$other_text eq "" ? "" : " The other pins are $other_text."}]\n" \
  [list_table {"Pins served" "Hold cells" "End pins"} $rows]

# power
if {$power_run} {
  set total_figure [dict get $figures power_mw]
  set rows {}
  foreach {group label} $power_groups {
    if {$group eq "leftover" && $group_mw($group) == 0.0} {
      continue
    }
    lappend rows [list $label [format %.3f $group_mw($group)] [format %.1f [expr {100.0 * $group_mw($group) / $total_figure}]]]
    record power $label mw [format %.6f $group_mw($group)]
  }
  lappend rows [list "the top's own share (total less tiles and SRAMs)" [format %.3f $own_mw] [format %.1f [expr {100.0 * $own_mw / $total_figure}]]]
  lappend rows [list "all groups" [format %.3f $total_mw] [format %.1f [expr {100.0 * $total_mw / $total_figure}]]]
  record power "the top's own share" mw [format %.6f $own_mw]
  record power "all groups" mw [format %.6f $total_mw]
  record power "report total" mw [format %.6f $total_figure]
  set stated_text {}
  foreach key [lsort [array names stated_each]] {
    lassign [split $key ,] group master
    if {[info exists tile_from_run] && $master eq $tile_master} {
      lappend stated_text "[format %.3f $stated_each($key)] mW for each $master, from its own sign-off run"
    } else {
      lappend stated_text "$stated_each($key) mW for each $master"
    }
  }
  lappend report [heading "Power by group" -] \
    "Power at the run's corner under its workload, from ``$power_table`` and ``$::env(REPORT_JSON)``\
([format %.3f $total_figure] mW in all). The sign-off adds the power that its configuration states for\
each macro, or a hardened block's own run gives, ([join $stated_text {, }]) to what the Liberty views give. So the tiles count\
[format %.3f $group_mw(tile)] mW ([llength $tiles] tiles, [format %.3f $liberty_tile_mw] mW from their views),\
and the SRAMs [format %.3f $group_mw(sram)] mW ([format %.3f $liberty_sram_mw] mW from their views and\
[format %.3f $stated_mw(sram)] mW stated for the [llength $srams] SRAMs).\n" \
    [list_table {Group mW "% of total"} $rows]
  lappend report [list_table {Check Groups "Run's figure" Verdict} $check_lines]
}

# the spare cells, by name, cell and place
set rows {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend rows [list ``[$inst getName]`` [[$inst getMaster] getName] [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]]
  }
}
if {[llength $rows] > 0} {
  lappend report [heading "Spare cells" -] \
    "Each spare's lower left corner in the layout. Their inputs are tied low and the gates' outputs are open." "" \
    [list_table {Name Cell "x (µm)" "y (µm)"} [lsort -dictionary -index 0 $rows]]
}

set file [open $::env(OUT) w]
puts $file [join $report \n]
close $file
set file [open $table_path w]
puts $file "section\titem\tmeasure\tvalue"
puts $file [join $tsv_rows \n]
close $file
puts "wrote $::env(OUT) and $table_path"

# every own cell with its origin, and for the repair's cells the bus that its chain or cone serves
# a hold cell's chain is followed as a buffer's is, and a rebuilt gate is named by the cone that it feeds
if {[info exists ::env(INSTANCES_OUT)] && $::env(INSTANCES_OUT) ne ""} {
  set lines [list "instance\tmaster\torigin\tbus\tsource"]
  foreach inst [$block getInsts] {
    set origin $origin_of($inst)
    if {[lindex $origin 0] in {macro physical}} {
      continue
    }
    set bus ""
    set source ""
    if {[lindex $origin 0] in {buffer eco_buffer hold}} {
      set root [chain_root [[$inst findITerm A] getNet]]
      set ends [chain_ends [[$inst findITerm Y] getNet]]
      set end_kinds [lsort -unique [lmap end $ends {pin_kind $end}]]
      lassign [root_bus $root] bus source
      if {$end_kinds eq "SI"} {
        set bus "scan chains"
        set source "scan"
      } elseif {$source eq "port"} {
        set source "input port"
      } elseif {"port" in $end_kinds} {
        set bus [bus_name [lsearch -inline -index 0 $ends port]]
        set source "output port"
      } elseif {$bus eq ""} {
        lassign [cone_bus $ends] bus source
        set source [expr {$source in {sram tile port} ? "logic to $source" : "logic to register"}]
      }
    } elseif {$origin eq {rebuilt logic}} {
      set ends {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ends {*}[chain_ends [$iterm getNet]]
        }
      }
      set end_kinds [lsort -unique [lmap end $ends {pin_kind $end}]]
      if {"port" in $end_kinds} {
        set bus [bus_name [lsearch -inline -index 0 $ends port]]
        set source "output port"
      } else {
        lassign [cone_bus $ends] bus source
        set source [expr {$source in {sram tile port} ? "logic to $source" : "logic to register"}]
      }
    }
    if {[lindex $origin 0] in {buffer eco_buffer hold} || $origin eq {rebuilt logic}} {
      if {$bus eq ""} {
        set bus "unnamed logic"
        set source logic
      }
    }
    lappend lines [join [list [plain [$inst getName]] [[$inst getMaster] getName] [join $origin " "] $bus $source] \t]
  }
  set file [open $::env(INSTANCES_OUT) w]
  puts $file [join $lines \n]
  close $file
  puts "wrote $::env(INSTANCES_OUT)"
}

# every cell must have an origin, the synthesized names must be the netlist's cells, and the groups must add up
if {[llength $renamed] > 0} {
  error "[llength $renamed] cells bear a name of the synthesis netlist with another function, such as\
[join [lrange $renamed 0 4] {, }], so the netlist is not the one that the layout was built from"
}
if {[llength $leftover] > 0} {
  error "[dict size $leftover] name prefixes have no origin: [join [dict keys $leftover] {, }]"
}
if {$power_run && $power_failed} {
  error "the power groups do not add up to the run's figures"
}
