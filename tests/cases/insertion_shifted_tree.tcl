source flow/read_libraries.tcl
foreach name {GOOD_ODB BAD_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(GOOD_ODB)
source flow/wire_rc.tcl
set block [ord::get_db_block]

# the root of the tree, the one cell on the clock port's net
set clock_net [[$block findBTerm core_clk] getNet]
set loads [$clock_net getITerms]
if {[llength $loads] != 1} {
  error "core_clk drives [llength $loads] pins, not one root buffer"
}
set root_input [lindex $loads 0]
set root [$root_input getInst]
lassign [$root getLocation] root_x root_y

# fill cells out, so that the new buffer finds room beside the root
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fill_masters [$master getName] 1
    odb::dbInst_destroy $inst
  }
}

# one more tree buffer between the port and the root, the rest of the tree as it was
global_route -start_incremental
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set row_height [[$root getMaster] getHeight]
insert_buffer -net [$clock_net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_shift -net_name clock_shift \
  -location [list [expr {$root_x / $dbu}] [expr {($root_y - $row_height) / $dbu}]]
detailed_placement
global_route -end_incremental
detailed_route
filler_placement [dict keys $fill_masters]

# the port now drives the new buffer, and both nets of the edit are routed
set port_net [[$block findBTerm core_clk] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set buffer_net [$root_input getNet]
if {$buffer eq $root || [[$buffer findITerm Y] getNet] ne $buffer_net} {
  error "no buffer stands between core_clk and [$root getName]"
}
foreach net [list $port_net $buffer_net] {
  if {[$net getWire] eq "NULL"} {
    error "net [$net getName] has no wires"
  }
}
puts "shifted tree: core_clk drives [$buffer getName] ([[$buffer getMaster] getName]) on [$buffer_net getName] to [$root getName]"
write_db $::env(BAD_ODB)
