source flow/read_libraries.tcl
set input 7_global_route
if {[info exists ::env(ROUTE_INPUT)] && $::env(ROUTE_INPUT) ne ""} {
  set input $::env(ROUTE_INPUT)
}
read_db $::env(RESULTS_DIR)/$input.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/8_detail_route.drc.rpt \
  -verbose 1

write_db $::env(RESULTS_DIR)/8_detail_route.odb
