source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/9_antennas.odb

# every gap in the rows, each filler in the threshold of its neighbours; no decap, which can break
# spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/10_fill.odb
