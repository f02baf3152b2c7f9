lassign $argv top out
set platform $::env(PLATFORM_DIR)
set threads $::env(THREADS)

# libraries at the slow corner, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $platform/setRC.tcl

# flops with a scan twin only, no latches, no cells that crowd the pins
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDF* DHL* DLL*}

read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}

# registers keep their names and polarity, and equal ones (the stall replicas) stay apart
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# room for what placement and the tree lose
set derate 1.10
if {[info exists ::env(SYNTH_DERATE)] && $::env(SYNTH_DERATE) ne ""} {
  set derate $::env(SYNTH_DERATE)
}
set_timing_derate -late $derate -cell_delay
set_timing_derate -late $derate -net_delay

set options {}
if {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
  read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
}
# a weight of power would also turn enables into clock gates of the library, outside the design's own
# gate cell and with the test enable left open; every gate stays an instance of the sources
if {[info exists ::env(SYNTH_POWER)] && $::env(SYNTH_POWER) ne ""} {
  set_clock_gating -off
  lappend options -power $::env(SYNTH_POWER)
}
synthesize -stages $out/stages {*}$options
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/synth.v
