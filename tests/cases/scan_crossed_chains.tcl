set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# first flop of each chain, as the trace of the good layout found it
set block [ord::get_db_block]
set table [open $::env(CHAINS)]
foreach line [split [read $table] \n] {
  if {[string is integer -strict [lindex $line 0]]} {
    dict set first [lindex $line 0] [string map {[ \\[ ] \\]} [lindex $line 4]]
  }
}
close $table

# the first flops of chains 0 and 1 trade their scan inputs, so that each chain runs on into the other
set pins {}
foreach chain {0 1} {
  lappend pins [[$block findInst [dict get $first $chain]] findITerm SI]
}
lassign $pins zero one
set zero_net [$zero getNet]
set one_net [$one getNet]
$zero disconnect
$one disconnect
$zero connect $one_net
$one connect $zero_net
puts "crossed: [[$zero getInst] getName] and [[$one getInst] getName]"
write_def $::env(BAD_DEF)

# the netlist without fill and tap cells, which have no model
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(BAD_NETLIST)
