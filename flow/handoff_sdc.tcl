source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/final.odb
source flow/wire_rc.tcl
read_spef $::env(RESULTS_DIR)/final.spef

# the constraints of one mode, with each budget counted from the register nearest the mean clock
# arrival of the extracted layout, then written out as plain commands
set mode $::env(SIGNOFF_MODE)
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$mode.sdc
