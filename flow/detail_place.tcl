source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/4_global_place.odb
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl

# a buffer at every port that switches, then slew, load and fanout
# the scan enable is held by case analysis and gets its tree only when asked
estimate_parasitics -placement
buffer_ports
repair_design -case_ports

# each port's buffer stays alone on its net, or later repairs move logic back onto the port
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

repair_timing -setup

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/5_place.setup.rpt
write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog $::env(RESULTS_DIR)/5_place.v
