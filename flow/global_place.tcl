source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing-driven, a little looser than the outline's utilization
# at the top the first timing pass buffers on a placement still heaped together; only the later passes
# are kept where PLACE_KEEP_REPAIRS gives the overflow below which they count
set options {}
if {[info exists ::env(PLACE_KEEP_REPAIRS)] && $::env(PLACE_KEEP_REPAIRS) ne ""} {
  lappend options -keep_resize_below_overflow $::env(PLACE_KEEP_REPAIRS)
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$options

# spare cells beside the logic most likely to change, before the chains take their flops
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  source flow/spare_cells.tcl
}

# scan chains by location
source flow/scan_chains.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/4_global_place.odb
