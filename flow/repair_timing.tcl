source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/6_1_clock_tree.odb

# the port budgets now count from the registers' mean clock arrival
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
source flow/repair_settings.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# limits with room for the routed wires, then setup at the slow corner and hold at both, each with a
# margin for what routing and the other level add
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_2_repair.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_2_repair.hold.rpt
write_db $::env(RESULTS_DIR)/6_2_repair.odb
