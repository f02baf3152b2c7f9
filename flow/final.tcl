source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/10_fill.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl

# the layout as routed, before extraction, and the netlist without the cells that hold no logic
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS_DIR)/final.v

# parasitics of the routed metal; the kit has one set of rules for every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
write_sdc $::env(RESULTS_DIR)/final.sdc

# figures of each corner
foreach each $corners {
  puts "corner $each"
  report_check_types -max_delay -min_delay -corner $each
  report_clock_skew -corner $each
  report_clock_latency -corner $each
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORTS_DIR)/final.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORTS_DIR)/final.hold.rpt
