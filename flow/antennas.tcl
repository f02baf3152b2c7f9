source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/8_detail_route.odb

# the kit's technology states no antenna rules and its libraries hold no diode, so a violation
# here means a changed technology and stops the flow
set violations [check_antennas -report_file $::env(REPORTS_DIR)/9_antennas.rpt]
if {$violations > 0} {
  error "$violations antenna violations, and no diode to repair them with"
}

write_db $::env(RESULTS_DIR)/9_antennas.odb
