source flow/read_libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails, the top's own M5 and M6 straps, M7 over everything, and the M8 and M9 mesh that the bumps feed
# the M5 straps stand every 2.7 um, so that a row beside an SRAM's halo reaches one within 1.35 um of
# rail; the M8 and M9 straps are 2 um wide, and the bumps' feed points still lie on them
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 10.6
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 10.6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# wider cut pitches than the default arrays, which break the via spacing rules above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, whose M6 supply pins meet the M7 straps
# the core's straps stop 2 um short of a tile, clear of the wires that enter its pins
define_pdn_grid -name tiles -macro -cells {^mxu_tile$} -halo 2
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs, whose M4 rails meet M5 straps of their own, dense enough for the macro's whole current
define_pdn_grid -name srams -macro -cells {^fakeram} -halo 2
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.216 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(RESULTS_DIR)/2_pdn.odb
