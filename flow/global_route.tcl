source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/6_2_repair.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
source flow/repair_settings.tcl

# signal layers of the level, the clock trunks above the crowded lower layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

global_route -congestion_report_file $::env(REPORTS_DIR)/7_congestion.rpt -verbose

# repair on the routes' parasitics, then route what changed
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/7_global_route.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/7_global_route.hold.rpt
write_db $::env(RESULTS_DIR)/7_global_route.odb
