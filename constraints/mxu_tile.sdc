# the grade's functional core period (1.2 GHz), from which every figure that follows the core period is taken
set functional_core_period 833.33

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period $functional_core_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable is held in each mode, low for the function and high for shifting
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads outside
# the tile's timing views are written without drivers, since the clock port's driver would enter every arc
set_load 10 [all_outputs]
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# functional ports, driven and taken by top registers at the pins (Tile port budgets)
set inputs [get_ports {core_rst_n bc_* wt_data* stall cfg_*}]
set outputs [get_ports {drn_*}]
if {$mode eq "shift"} {
  set port_share 0.30
} else {
  set port_share 0.20
}
set_input_delay {*}$core -max [expr {$port_share * $core_period}] $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max [expr {$port_share * $core_period}] $outputs
set_output_delay {*}$core -min 0 $outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core -max [expr {0.30 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.30 * $core_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
