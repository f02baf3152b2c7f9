source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/7_global_route.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/8_detail_route.drc.rpt \
  -verbose 1

write_db $::env(RESULTS_DIR)/8_detail_route.odb
