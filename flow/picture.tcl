set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros only, without the supply grid, the routing, the fill and the taps
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
gui::set_display_controls {Shape Types/Routing/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls Misc/Regions visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false

# cells are drawn even where they are smaller than a few pixels
gui::set_display_controls {Misc/Detailed view} visible true

# each macro's name across its middle, in a size that fits its width
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set resolution $::env(RESOLUTION)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set size [expr {min(12, max(7, int([$box getDX] / $micron / $resolution / 6)))}]
  add_label -position [list $x $y] -anchor center -color black -size $size [regsub {^u_(.*?)(\.u_macro)?$} [$inst getName] {\1}]
}

# the die with room for the pin markers
set die [$block getDieArea]
set margin [expr {40 * $resolution}]
set area [list [expr {[$die xMin] / $micron - $margin}] [expr {[$die yMin] / $micron - $margin}] \
  [expr {[$die xMax] / $micron + $margin}] [expr {[$die yMax] / $micron + $margin}]]
save_image -area $area -resolution $resolution $::env(IMAGE)
