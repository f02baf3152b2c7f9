set platform $::env(PLATFORM_DIR)
set corners SS
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
set corner [lindex $corners 0]

# standard cells in three thresholds, then the macros' and the hardened blocks' views of each corner
proc read_corner_libraries {corner corner_args} {
  set platform $::env(PLATFORM_DIR)
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty {*}$corner_args $lib
    }
  }
  foreach views {MACRO_VIEWS BLOCK_VIEWS} {
    if {[info exists ::env($views)]} {
      foreach stem $::env($views) {
        read_liberty {*}$corner_args $stem.$corner.lib
      }
    }
  }
}

if {[llength $corners] == 1} {
  read_corner_libraries $corner {}
} else {
  define_corners {*}$corners
  foreach each $corners {
    read_corner_libraries $each [list -corner $each]
  }
}

# cells that crowd the pins, flops without a scan twin, falling edges and latches
# the scan flops stay free to be sized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICG*}
