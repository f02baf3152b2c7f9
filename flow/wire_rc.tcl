source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires are estimated as the M5 and M6 that the tree takes, not the platform's thin default
set_wire_rc -clock -layers {M5 M6}

# at the top the long buses run between the SRAM band and the spine on the upper layers, which the
# platform's average of all layers makes twice as resistive; chains of repeaters then fill the channels
if {[info exists ::env(SIGNAL_WIRE_LAYERS)] && $::env(SIGNAL_WIRE_LAYERS) ne ""} {
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}
