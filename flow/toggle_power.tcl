# the tile's power at the typical corner on the activity of a replay of its routed netlist, read from the
# layout, extraction and port loads of its sign-off run, so that the activity with delays and without
# give one power each
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_db $::env(SIGNOFF_RUN)/layout/final.odb
set spef $::env(SIGNOFF_RUN)/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(SIGNOFF_RUN)/power/ports.sdc
source $::env(ACTIVITY)

# each net's activity on its driver, and on the ports
set driven 0
foreach net [get_nets -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $net]]
  if {[info exists ::activity($name)]} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      sta::set_power_pin_activity $pin {*}$::activity($name)
      incr driven
    }
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::activity($name)
  }
}
if {$driven == 0} {
  error "no net of the layout has an activity"
}
puts "toggle power: $driven driver pins take the replay's activity"
report_power -digits 6
