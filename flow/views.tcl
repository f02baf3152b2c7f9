source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/final.odb
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/wire_rc.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/views.$corner.spef
read_spef $::env(RESULTS_DIR)/views.$corner.spef

# timing view of this corner, by which the top times the tile
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$corner.lib

# the outline, pins and blockages, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
