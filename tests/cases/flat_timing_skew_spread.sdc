source constraints/mxu.sdc

# the clock cells inside one tile 1.6 times as slow, so its registers are clocked far enough after the others
# to exceed the skew limit, while every path into the tile still meets hold
set_timing_derate -late 1.6 -clock -cell_delay [get_cells u_tile_5/*]
