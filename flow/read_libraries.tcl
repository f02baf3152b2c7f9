set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

# standard cells in three thresholds, then macros
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {[info exists ::env(ADDITIONAL_LIBS)]} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
}

# cells that crowd the pins, flops without a scan twin, falling edges and latches
# the scan flops stay free to be sized
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICG*}
