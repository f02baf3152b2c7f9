source flow/read_libraries.tcl

foreach name {ODB SPEF SDC_FILE SDF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# the routed layout on an extraction of its wires
read_db $::env(ODB)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# nominal delays, without the constraints' on-chip variation
unset_timing_derate

# where the tree delivers the clock, which the replay's inputs follow
puts [format "mean clock arrival at the registers at %s: %.1f ps" $corner [mean_clock_arrival core_clk]]

write_sdf -include_typ -digits 4 $::env(SDF)
