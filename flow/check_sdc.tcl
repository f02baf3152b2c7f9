set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set sdc $::env(SDC)

# the kit's cells of one corner, as the flow reads them, the SRAMs' own views and the hardened blocks'
# views
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach library $::env(ADDITIONAL_LIBS) {
  read_liberty $library
}
foreach stem $::env(BLOCK_VIEWS) {
  read_liberty $stem.$corner.lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set failures 0
proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# plain commands only, read in a session that has no helper and no mode variable
set file [open $sdc]
set text [read $file]
close $file
check {![regexp -line {^\s*source\s} $text] && ![regexp {env\(} $text]} "no sourced file and no environment variable"

# check_setup passes a port that keeps one side of its budget, so the sides of each port's delays
# are noted as they are read
set sides {}
foreach command {set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::${command}_read
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    dict lappend ::sides [sta::get_full_name [lindex $args 0]] [lindex $args 7]
    ::sta::COMMAND_read {*}$args
  }]
}

# a name that matches nothing is only a warning to read_sdc, so its messages are kept and counted
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if {$read_error} {
  puts $message
}
if {$messages ne ""} {
  puts $messages
}
check {!$read_error && $messages eq ""} "read alone, every name found"

# clocks, delays at every port, loops
sta::redirect_string_begin
set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts $report
}
check {$clean} "every register clocked by one clock, every port delayed, no loop"

# every endpoint timed, but not in shift mode: the kit's clock gates time their rising edge by a
# plain arc beside conditional falling ones, and this timer drops the plain arc once the held scan_en
# makes a condition true, so the registers behind a gate get no rising edge in this session
set shift [regexp {set_case_analysis 1 \[get_ports \{scan_en\}\]} $text]
sta::redirect_string_begin
set timed [check_setup -verbose -unconstrained_endpoints]
set report [string trim [sta::redirect_string_end]]
if {$shift} {
  puts [lindex [split $report \n] 0]
  puts "unchecked  every endpoint timed, since scan_en is held at 1"
} else {
  if {$report ne ""} {
    puts $report
  }
  check {$timed} "every endpoint timed"
}

# a setup and a hold budget at every port but the clocks
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set missing {}
foreach port $ports {
  set name [get_full_name $port]
  set given [expr {[dict exists $sides $name] ? [dict get $sides $name] : {}}]
  foreach side {max min} {
    if {$side ni $given && "min_max" ni $given} {
      lappend missing "$name ($side)"
    }
  }
}
if {[llength $missing]} {
  puts "ports without a budget: [join $missing {, }]"
}
check {[llength $missing] == 0} "each of [llength $ports] ports but the clocks has a setup and a hold budget"

report_clock_properties
report_checks -path_delay max -format end -group_path_count 3

if {$failures} {
  error "sdc check of [file tail $sdc] at $corner: $failures failures"
}
puts "sdc check of [file tail $sdc] at $corner: read alone, every port budgeted[expr {$shift ? ", endpoints unchecked" : ", every endpoint timed"}]"
