source constraints/mxu.sdc

# the weight SRAMs' reads held to 100 ps, under their clock-to-output, so the first stage of the weight paths fails
set_max_delay 100 -from [get_cells -filter "ref_name == fakeram_256x128" *]
