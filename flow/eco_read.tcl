source flow/read_libraries.tcl
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]

# the changed nets' layers, on which the routing is mended before it is saved
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)

# the holds of the released layout, which a DEF does not carry
set held 0
set list [open $::env(ECO_HELD)]
while {[gets $list line] >= 0} {
  if {![regexp {^(cell|net) (.+)$} $line -> kind name]} {
    error "eco: line not understood in $::env(ECO_HELD): $line"
  }
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco: held $kind $name not in the routed layout"
  }
  $object setDoNotTouch 1
  incr held
}
close $list
puts "eco: hold set again on $held cells and nets"

write_db $::env(RESULTS_DIR)/3_routed.odb
