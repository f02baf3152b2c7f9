# the scan enable is left free while cells are repaired: held constant, its tree shows the timer no slew,
# and the repair would shrink it past the limit that sign-off finds there
# its paths stay untimed, as in every mode that sign-off times
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# the delay cells serve hold repair, so that fewer cells crowd the registers at the pins and SRAMs
unset_dont_use [get_lib_cells */HB*]
