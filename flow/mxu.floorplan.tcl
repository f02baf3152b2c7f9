source flow/read_libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
source $platform/setRC.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / $::micron}
}

# macros by kind, tiles by row and column, SRAMs by column
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set size([$master getName]) [list [microns [$master getWidth]] [microns [$master getHeight]]]
  if {[regexp {^u_tile_([0-9]+)$} $name -> index]} {
    set tile([expr {$index / 4}],[expr {$index % 4}]) $inst
  } elseif {[regexp {wbuf_([0-9]+)} $name -> index]} {
    set weight_sram($index) $inst
  } elseif {[regexp {abuf_([0-9]+)} $name -> index]} {
    set activation_sram($index) $inst
  } elseif {[regexp {wsum} $name]} {
    set sum_sram $inst
  }
}
lassign $size(mxu_tile) tile_width tile_height
lassign $size([[$weight_sram(0) getMaster] getName]) weight_width weight_height
lassign $size([[$activation_sram(0) getMaster] getName]) activation_width activation_height
lassign $size([[$sum_sram getMaster] getName]) sum_width sum_height

# die from the tiles, in two rows of four about the spine, with the SRAM band above
set edge 1.08
set side 6.0
set channel 6.0
set spine 35.0
set band_gap 6.0
set north_margin 4.0
set south_margin 4.0
set die_width [expr {2 * $edge + 2 * $side + 4 * $tile_width + 3 * $channel}]
set die_height [expr {2 * $edge + $south_margin + 2 * $tile_height + $spine + $band_gap + $weight_height + $north_margin}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set sites [expr {int(ceil(($die_width - 2 * $edge) / $site_width))}]
set rows [expr {int(ceil(($die_height - 2 * $edge) / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $edge
source $platform/openRoad/make_tracks.tcl
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
puts "die [format %.2f $die_width] x [format %.2f $die_height] um"

# snap to the sites and rows
proc on_grid {x y} {
  list [expr {round($x / $::site_width) * $::site_width}] [expr {round($y / $::row_height) * $::row_height}]
}

# tiles, the north row upright and the south row mirrored, so that both rows face the spine with their pins
set south_row [expr {$edge + $south_margin}]
set north_row [expr {$south_row + $tile_height + $spine}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$edge + $side + $column * ($tile_width + $channel)}]
  place_macro -macro_name [$tile(0,$column) getName] -location [on_grid $x $north_row] -orientation R0
  place_macro -macro_name [$tile(1,$column) getName] -location [on_grid $x $south_row] -orientation MX
  set column_west($column) $x
  set column_east($column) [expr {$x + $tile_width}]
}

# SRAM band along the north edge
# every SRAM's pins (its west edge, or its east edge when mirrored) face a strip of logic
set band_top [expr {$die_height - $edge - $north_margin}]
set strip 6.0
set middle [expr {$die_width / 2.0}]

# weight SRAMs, each over its pair of tile columns with its pin edge on the channel between them, so that
# its read outputs lie as far from both columns
set west_channel [expr {($column_east(0) + $column_west(1)) / 2.0}]
set east_channel [expr {($column_east(2) + $column_west(3)) / 2.0}]
place_macro -macro_name [$weight_sram(0) getName] -location [on_grid [expr {$west_channel - $weight_width}] [expr {$band_top - $weight_height}]] \
  -orientation MY
place_macro -macro_name [$weight_sram(1) getName] -location [on_grid $east_channel [expr {$band_top - $weight_height}]] -orientation R0

# weight sums at the centre, the activation pairs either side, all pins into the two strips beside it
set x [expr {$middle - $sum_width / 2.0}]
place_macro -macro_name [$sum_sram getName] -location [on_grid $x [expr {$band_top - $sum_height}]] -orientation R0
set west_pair [expr {$middle - $sum_width / 2.0 - $strip - $activation_width}]
set east_pair [expr {$middle + $sum_width / 2.0 + $strip}]
place_macro -macro_name [$activation_sram(0) getName] -location [on_grid $west_pair [expr {$band_top - $activation_height}]] -orientation MY
place_macro -macro_name [$activation_sram(1) getName] -location [on_grid $west_pair [expr {$band_top - 2 * $activation_height}]] -orientation MY
place_macro -macro_name [$activation_sram(2) getName] -location [on_grid $east_pair [expr {$band_top - $activation_height}]] -orientation R0
place_macro -macro_name [$activation_sram(3) getName] -location [on_grid $east_pair [expr {$band_top - 2 * $activation_height}]] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-out round the macros
set halo 2.0

# the stream's and the fault's output registers under the weight-sum SRAM, beside their pins,
# since a register in the spine leaves too little of the output budget for 190 um of wire
proc driving_register {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [driving_register [[$inst findITerm A] getNet]]
    }
    return $inst
  }
  return NULL
}
set region [odb::dbRegion_create $block output_registers]
set west [expr {$middle - $sum_width / 2.0 - $strip + $halo}]
set east [expr {$middle + $sum_width / 2.0 + $strip - $halo}]
odb::dbBox_create $region [expr {round($west * $micron)}] [expr {round(($band_top - 2 * $activation_height + $halo) * $micron)}] \
  [expr {round($east * $micron)}] [expr {round(($band_top - $sum_height - $halo) * $micron)}]
set group [odb::dbGroup_create $region output_registers]
foreach port {out_valid out_last out_data* fault} {
  foreach bterm [$block getBTerms] {
    if {[string match $port [$bterm getName]]} {
      set register [driving_register [$bterm getNet]]
      if {$register ne "NULL"} {
        $group addInst $register
      }
    }
  }
}
puts "output registers under the weight sums: [llength [$group getInsts]]"

# each weight SRAM's read registers beside its read outputs, in a strip along the lowest part of its pin edge
if {$::env(READ_REGISTER_STRIP) > 0} {
  foreach index {0 1} {
    set box [$weight_sram($index) getBBox]
    set strip_bottom [expr {[microns [$box yMin]] + $halo}]
    set strip_top [expr {$strip_bottom + $weight_height / 2.0}]
    if {$index == 0} {
      set strip_west [expr {[microns [$box xMax]] + $halo}]
      set strip_east [expr {$strip_west + $::env(READ_REGISTER_STRIP)}]
    } else {
      set strip_east [expr {[microns [$box xMin]] - $halo}]
      set strip_west [expr {$strip_east - $::env(READ_REGISTER_STRIP)}]
    }
    set region [odb::dbRegion_create $block read_registers_$index]
    odb::dbBox_create $region [expr {round($strip_west * $micron)}] [expr {round($strip_bottom * $micron)}] \
      [expr {round($strip_east * $micron)}] [expr {round($strip_top * $micron)}]
    set group [odb::dbGroup_create $region read_registers_$index]
    foreach iterm [$weight_sram($index) getITerms] {
      if {![string match {rd_out*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {$inst ne $weight_sram($index) && [[$inst getMaster] isSequential]} {
          $group addInst $inst
        }
      }
    }
    puts [format "read registers of %s in %.1f to %.1f um by %.1f to %.1f um: %d" [$weight_sram($index) getName] \
      $strip_west $strip_east $strip_bottom $strip_top [llength [$group getInsts]]]
  }
}

# the link's stages at one and two thirds of the width, so that no stage drives the rest of the die's
# width alone; the link has time to spare, so placement would otherwise put both stages anywhere along it
set spine_bottom [expr {$south_row + $tile_height}]
set spine_top $north_row
foreach stage {1 2} {
  set centre [expr {$die_width * $stage / 3.0}]
  set region [odb::dbRegion_create $block link_stage_$stage]
  odb::dbBox_create $region [expr {round(($centre - 6) * $micron)}] [expr {round(($spine_bottom + $halo) * $micron)}] \
    [expr {round(($centre + 6) * $micron)}] [expr {round(($spine_top - $halo) * $micron)}]
  set group [odb::dbGroup_create $region link_stage_$stage]
  foreach inst [$block getInsts] {
    if {[string match "u_link.u_stage_$stage.*" [$inst getName]]} {
      $group addInst $inst
    }
  }
  puts "link stage $stage at [format %.1f $centre] um: [llength [$group getInsts]] cells"
}

# rows clear of the macros, taps and row ends
cut_rows -halo_width_x $halo -halo_width_y $halo -endcap_master TAPCELL_ASAP7_75t_R

# the channels between tile columns keep no rows: repairs legalized the buffers of the long buses over
# the tiles into them, and 400 to 500 nets then had to cross a 6 um channel
for {set column 0} {$column < 3} {incr column} {
  set west [expr {round($column_east($column) * $micron)}]
  set east [expr {round($column_west([expr {$column + 1}]) * $micron)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      odb::dbRow_destroy $row
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo


# the link's pins west and east along the spine, all others on the north edge, none on the south edge
set_io_pin_constraint -pin_names [get_ports lnk_in_*] -region left:[expr {$spine_bottom - 10}]-[expr {$spine_top + 10}]
set_io_pin_constraint -pin_names [get_ports lnk_out_*] -region right:[expr {$spine_bottom - 10}]-[expr {$spine_top + 10}]
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n out_* fault}] -region top:[expr {$middle - 15}]-[expr {$middle + 15}]
set_io_pin_constraint -pin_names [get_ports {fab_clk fab_rst_n ahb_*}] -region top:[expr {$middle - 45}]-[expr {$middle - 15}]
set_io_pin_constraint -pin_names [get_ports ld_*] -region top:[expr {$middle + 15}]-[expr {$die_width - 16}]

# scan ports at the two ends of the north edge, each chain's pair at the end nearer its flops
# the tiles' chains go by their column, and the first half of the top's own chains of each clock
# by the west strips of flops that they are stitched through
set west_ports {scan_en}
set east_ports {}
set own_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set column ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^u_tile_([0-9]+)$} [[$iterm getInst] getName] -> tile_index]} {
      set column [expr {$tile_index % 4}]
    }
  }
  if {$column eq ""} {
    lappend own_chains $index
  } elseif {$column < 2} {
    lappend west_ports "scan_in\[$index\]" "scan_out\[$index\]"
  } else {
    lappend east_ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
}
set own_chains [lsort -integer $own_chains]
foreach {clock count} $::env(SCAN_CHAINS) {
  set chains [lrange $own_chains 0 [expr {$count - 1}]]
  set own_chains [lrange $own_chains $count end]
  set half [expr {($count + 1) / 2}]
  foreach index [lrange $chains 0 [expr {$half - 1}]] {
    lappend west_ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
  foreach index [lrange $chains $half end] {
    lappend east_ports "scan_in\[$index\]" "scan_out\[$index\]"
  }
}
set_io_pin_constraint -pin_names [get_ports $west_ports] -region top:2-14
set_io_pin_constraint -pin_names [get_ports $east_ports] -region top:[expr {$die_width - 14}]-[expr {$die_width - 2}]
# a released abstract keeps every signal pin's layer, shape and place, read from that release's DEF;
# otherwise the pins are placed within the regions above
if {[info exists ::env(PIN_PLACEMENT_DEF)] && $::env(PIN_PLACEMENT_DEF) ne ""} {
  source flow/released_pins.tcl
} else {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:*
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
