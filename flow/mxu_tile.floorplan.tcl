source flow/read_libraries.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $platform/setRC.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# cell area with every flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx([0-9])} [$master getName] {SDFHx\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set micron [$block getDbUnitsPerMicron]
set area [expr {double($area) / $micron / $micron}]

# the outline given as a fixed input (die and core in um)
initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
puts "cell area [format %.1f $area] um2 in [format %.2f $core_width] x [format %.2f $core_height] um of core,\
  [format %.1f [expr {100.0 * $area / $core_width / $core_height}]]% utilization"

# taps and row ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# signal pins on the south edge, toward the spine, with the clock in the middle
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set_io_pin_constraint -pin_names core_clk -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]

# each scan chain's ports in its own stretch of the edge, where its strip of flops begins and ends
set width [expr {double([$die xMax] - [$die xMin]) / $micron}]
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set ports [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
  set_io_pin_constraint -pin_names $ports -region bottom:[expr {$chain * $width / $chains}]-[expr {($chain + 1) * $width / $chains}]
}
# a released tile keeps its pin order, each signal pin's layer, shape and place read from its DEF
if {[info exists ::env(PIN_PLACEMENT_DEF)] && $::env(PIN_PLACEMENT_DEF) ne ""} {
  source flow/released_pins.tcl
} else {
  place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude top:*
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
