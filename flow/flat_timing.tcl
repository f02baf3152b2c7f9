source flow/read_libraries.tcl

# both levels' routed netlists, the tile's parasitics under each of its instances
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS_DIR)/final.spef
set tiles [get_cells -filter "ref_name == mxu_tile" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "corner $corner: [llength $tiles] tiles"

# each section must find its paths and meet both checks
set failures {}
proc section {name pins} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1000 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend ::failures "$name $check: no path"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    puts "section $name $check: [llength $paths] paths, worst slack [format %.2f $worst] ps"
    report_checks -through $pins -path_delay $side -format full_clock_expanded
    if {$worst < 0} {
      lappend ::failures "$name $check: slack [format %.2f $worst] ps"
    }
  }
}

# stall: the replicas beside the tiles' pins to the tiles' clock-gate enables
section stall [get_pins u_tile_*/stall]

# broadcast: the tile-port registers in the spine to the tiles' input registers
section broadcast [get_pins {u_tile_*/bc_valid u_tile_*/bc_first u_tile_*/bc_last u_tile_*/bc_act*}]

# core-clock latency over every register of both levels
set latencies {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend latencies $arrival
  }
}
set latencies [lsort -real $latencies]
set spread [expr {[lindex $latencies end] - [lindex $latencies 0]}]
puts "section skew: core_clk at [llength $latencies] registers from [format %.2f [lindex $latencies 0]] to [format %.2f [lindex $latencies end]] ps, spread [format %.2f $spread] ps"
report_clock_skew -clock core_clk
if {[llength $latencies] == 0} {
  lappend failures "skew: no register"
} elseif {$spread > $::env(SKEW_LIMIT)} {
  lappend failures "skew: core_clk spread [format %.2f $spread] ps over $::env(SKEW_LIMIT) ps"
}

if {[llength $failures]} {
  error "flat timing at $corner fails: [join $failures {; }]"
}
puts "flat timing at $corner: every section met"
