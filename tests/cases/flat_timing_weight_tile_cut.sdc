source constraints/mxu.sdc

# every path through tile 5's weight pins cut, so no weight SRAM is found to feed that tile
set_false_path -through [get_pins u_tile_5/wt_data*]
