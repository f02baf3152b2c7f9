source constraints/mxu.sdc

# the reads into the weight path's read registers held to 100 ps, under the SRAMs' clock-to-output, so the
# first stage of the weight paths fails
set_max_delay 100 -to [get_pins u_weight_path.weight_read_word*/D]
