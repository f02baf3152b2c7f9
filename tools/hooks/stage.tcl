# the checks that the step ends on, then the step

# the router holds none of the technology's density rules (DRT-9890), and the kit states no antenna
# rules (ANT-9700), which the antenna step checks for itself
set allowed {DRT-9890 ANT-9700}

# with several corners in one session the fast library's extra non-unate arcs of the XOR and XNOR cells
# find no twin in the slow one and are passed by (STA-1122); their unate arcs stay timed, and sign-off
# times each corner alone
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  lappend allowed STA-1122
}

# the top's timing model leaves out the crossings' bounds, which name clocks with -to (LPN-0006), so its
# arcs are tighter than the constraints, which is the safe side for a view used in integration
if {[file tail $::env(STAGE_SCRIPT)] eq "views.tcl" && $::env(DESIGN_NAME) eq "mxu"} {
  lappend allowed LPN-0006
}

# the ECO changes nets of a layout whose parasitics are read from its extraction, and the timer
# estimates each changed net anew (STA-3192); on the routed layout the placer finds room for some new
# cells a few rows away from where they are wanted (DPL-9537), which the ECO's timing after routing
# judges
if {[file tail $::env(STAGE_SCRIPT)] eq "eco.tcl"} {
  lappend allowed STA-3192 DPL-9537
}

# hold repair pads only the ends under the step's margin; by default the router's repair also pads ends
# that meet it, for the wires to come (at the top, 1,837 delay cells for one end under the margin)
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) ne ""} {
  rename repair_timing ::stage_repair_timing
  proc repair_timing {args} {
    if {"-hold" in $args} {
      lappend args -hold_missed_only
    }
    ::stage_repair_timing {*}$args
  }
}

# the metal-only change's routing held every other wire as special wiring, against which the detailed
# router checks no corner or end-of-line spacing; before the routed layout is saved, laypnr's
# finish_route mends the few markers that this leaves, on the layers that the step set, and any marker
# left stops the step
if {[file tail $::env(STAGE_SCRIPT)] eq "eco_read.tcl"} {
  rename write_db ::stage_write_db
  proc write_db {args} {
    set markers [finish_route -verbose]
    puts "eco: routing markers left after the mend: $markers"
    if {$markers != 0} {
      error "eco: $markers routing markers left"
    }
    ::stage_write_db {*}$args
  }
}

# placement and repair price the power of the workload at the tile's ports, glitches included, and give
# slack beyond the repair's aim for power and area; both settings end with the session, so each step
# sets them again once its constraints are read
# before the chains are stitched the scan inputs have no driver and read 0 (STA-1475), which the test's
# activity may take, since the scan enable holds them out of every path
if {[info exists ::env(POWER_TEST_VCD)] && $::env(POWER_TEST_VCD) ne ""} {
  if {[file tail $::env(STAGE_SCRIPT)] eq "global_place.tcl"} {
    lappend allowed STA-1475
  }
  rename read_sdc ::stage_read_sdc
  proc read_sdc {args} {
    ::stage_read_sdc {*}$args
    set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
    set_opt_config -spend_slack 1
  }
}

check_run -allow $allowed $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
