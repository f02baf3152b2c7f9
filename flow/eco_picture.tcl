set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros only, as in the layout pictures, with the listed cells highlighted
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
gui::set_display_controls {Shape Types/Routing/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls Misc/Regions visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false
gui::set_display_controls {Misc/Detailed view} visible true

# the other cells faint, so that the listed ones stand out
gui::set_display_controls {Instances/StdCells/*} visible false

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set channel [open $::env(CELLS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $names] == 0} {
  error "no cells listed in $::env(CELLS)"
}

# the area that holds them, with a margin
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "listed cell $name is not in the layout"
  }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}

# nets listed as well, such as those that a metal-only change routed again, with the cells that they join
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set channel [open $::env(NETS)]
  set net_names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "listed net $name is not in the layout"
    }
    gui::highlight_net $name 1
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    add_label -position [list $x $y] -anchor center -color black -size 9 [regsub {^u_(.*?)(\.u_macro)?$} [$inst getName] {\1}]
  }
}
set margin [expr {10 * $micron}]
set area [list [expr {($x_min - $margin) / $micron}] [expr {($y_min - $margin) / $micron}] \
  [expr {($x_max + $margin) / $micron}] [expr {($y_max + $margin) / $micron}]]
puts "picture: [llength $names] cells within $area um"
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
