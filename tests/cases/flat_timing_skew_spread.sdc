source constraints/mxu.sdc

# the clock cells inside one tile twice as slow, so its registers are clocked far after the others
set_timing_derate -late 2.0 -clock -cell_delay [get_cells u_tile_5/*]
