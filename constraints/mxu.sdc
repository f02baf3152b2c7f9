# the grade's functional core period (1.2 GHz), from which every figure that follows the core period is taken
set functional_core_period 833.33

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000.0
  set fab_period 10000.0
} else {
  set core_period $functional_core_period
  set fab_period 1666.67
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan enable is held in each mode, low for the function and high for shifting
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads outside
set_load 10 [all_outputs]
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fab [at_mean_arrival fab_clk]

# load port
if {$mode eq "shift"} {
  set budget [expr {0.30 * $core_period}]
} else {
  set budget 400
}
set_input_delay {*}$core -max $budget [get_ports {ld_valid ld_addr* ld_data*}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_addr* ld_data*}]
set_output_delay {*}$core -max $budget [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# output stream
if {$mode eq "shift"} {
  set budget [expr {0.30 * $core_period}]
} else {
  set budget 356
}
set_input_delay {*}$core -max $budget [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max $budget [get_ports {out_valid out_last out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_last out_data*}]

# fault
if {$mode eq "shift"} {
  set budget [expr {0.30 * $core_period}]
} else {
  set budget 311
}
set_output_delay {*}$core -max $budget [get_ports fault]
set_output_delay {*}$core -min 0 [get_ports fault]

# ahb-lite slave
if {$mode eq "shift"} {
  set budget [expr {0.30 * $fab_period}]
} else {
  set budget 667
}
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fab -max $budget $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set_output_delay {*}$fab -max $budget $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# fabric link, west to east
if {$mode eq "shift"} {
  set input_budget [expr {0.30 * $fab_period}]
  set output_budget [expr {0.30 * $fab_period}]
} else {
  set input_budget 917
  set output_budget 833
}
set_input_delay {*}$fab -max $input_budget [get_ports lnk_in_*]
set_input_delay {*}$fab -min 0 [get_ports lnk_in_*]
set_output_delay {*}$fab -max $output_budget [get_ports lnk_out_*]
set_output_delay {*}$fab -min 0 [get_ports lnk_out_*]

# scan chains: 0 to 39 on the core clock, 40 and 41 on the fabric clock
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_chains $chain
}
set fab_chains {40 41}

set budget [expr {0.30 * $core_period}]
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core -max $budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$core -max $budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

set budget [expr {0.30 * $fab_period}]
set fab_scan_inputs [get_ports [lmap chain $fab_chains { string cat "scan_in\[" $chain "\]" }]]
set fab_scan_outputs [get_ports [lmap chain $fab_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$fab -max $budget $fab_scan_inputs
set_input_delay {*}$fab -min 0 $fab_scan_inputs
set_output_delay {*}$fab -max $budget $fab_scan_outputs
set_output_delay {*}$fab -min 0 $fab_scan_outputs
set_input_delay {*}$fab -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$fab -min 0 -add_delay [get_ports scan_en]

# the clocks are asynchronous, and every crossing passes a synchronizer or a handshake whose data
# settles before its synchronized control
# each crossing is bounded by the functional core period in both modes and keeps no hold check
set crossing $functional_core_period
set_max_delay -ignore_clock_latency $crossing -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $crossing -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# the reset pins are asserted asynchronously and meet only two-flop synchronizers in both domains
# their zero delays give the paths a start, and the bound replaces the port budget
set_input_delay {*}$core 0 [get_ports {core_rst_n fab_rst_n}]
set_input_delay {*}$fab 0 -add_delay [get_ports {core_rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency $crossing -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
