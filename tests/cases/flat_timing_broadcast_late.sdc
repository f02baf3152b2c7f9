source constraints/mxu.sdc

# the broadcast held to 50 ps, which no path through the tiles' pins meets
set_max_delay 50 -through [get_pins u_tile_*/bc_act*]
