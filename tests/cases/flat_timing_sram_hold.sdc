source constraints/mxu.sdc

# every path into the SRAMs' inputs held to at least 300 ps, more than any of them takes, so the SRAM
# section fails its hold check
set_min_delay 300 -to [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "direction == input && name != clk"]
