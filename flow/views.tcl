source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/5_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing view of this corner, by which the top times the tile
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$corner.lib

# the outline, pins and blockages, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
