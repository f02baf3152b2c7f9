source flow/read_libraries.tcl
set input 10_fill
set output final
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne ""} {
  set input $::env(FINAL_INPUT)
}
if {[info exists ::env(FINAL_OUTPUT)] && $::env(FINAL_OUTPUT) ne ""} {
  set output $::env(FINAL_OUTPUT)
}
read_db $::env(RESULTS_DIR)/$input.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl

# the layout as routed, before extraction, and the netlist without the cells that hold no logic
write_db $::env(RESULTS_DIR)/$output.odb
write_def $::env(RESULTS_DIR)/$output.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS_DIR)/$output.v

# parasitics of the routed metal; the kit has one set of rules for every corner, and each corner reads
# them for itself, since read once they reach the first corner alone
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$output.spef
foreach each $corners {
  read_spef -corner $each $::env(RESULTS_DIR)/$output.spef
}
write_sdc $::env(RESULTS_DIR)/$output.sdc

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
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORTS_DIR)/$output.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORTS_DIR)/$output.hold.rpt
