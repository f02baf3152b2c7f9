set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# the macros and cells without the supply grid, the routing, the fill and the taps
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
gui::set_display_controls {Shape Types/Routing/*} visible false
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls Misc/Regions visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false
gui::set_display_controls {Misc/Detailed view} visible true

# each macro's name across its middle
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  add_label -position [list $x $y] -anchor center -color black -size 9 [regsub {^u_(.*?)(\.u_macro)?$} [$inst getName] {\1}]
}

# a mark where each buffer that the recovery took out stood
set removals [open $::env(REMOVALS)]
gets $removals header
set marked 0
while {[gets $removals line] >= 0} {
  lassign [split $line \t] name cell x y setup hold delay setup_after hold_after result
  if {$result eq "removed"} {
    add_label -position [list $x $y] -anchor center -color red -size 6 "x"
    incr marked
  }
}
close $removals
if {$marked == 0} {
  error "no removed buffer in $::env(REMOVALS)"
}
puts "recovery picture: $marked removed buffers marked"

set die [$block getDieArea]
set margin [expr {40 * $::env(RESOLUTION)}]
set area [list [expr {[$die xMin] / $micron - $margin}] [expr {[$die yMin] / $micron - $margin}] \
  [expr {[$die xMax] / $micron + $margin}] [expr {[$die yMax] / $micron + $margin}]]
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
