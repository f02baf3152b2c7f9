source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb

# every flop becomes its mux-D twin, with the shift enable on SE
# SI stays open until the chains are stitched after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQNx([0-9])} [[$inst getMaster] getName] {SDFHx\1} twin]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
global_connect
puts "scan flops: $swapped"

write_db $::env(RESULTS_DIR)/3_scan.odb
