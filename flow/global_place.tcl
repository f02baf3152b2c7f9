source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing-driven, a little looser than the outline's utilization
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains by location
source flow/scan_chains.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/4_global_place.odb
