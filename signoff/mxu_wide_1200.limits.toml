kind = "block"
kit = "asap7"
cells = 36000                   # twice the top's own estimate of 18,000; tiles are hardened blocks

[limits]
ir_drop_pct = 1.5               # 2% per rail in all, of which 0.5% is the tile's

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's figures at 1.125 GHz, scaled with the clock
macro_mw.fakeram_256x64 = 2.67
macro_mw.fakeram7_256x32 = 1.60
# no figure is specified for the 256x256: twice the 256x128's 4.27 mW, since each access reads twice the
# bits at the same depth
macro_mw.fakeram7_256x256 = 8.53

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.83333             # 1.2 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.66667             # 600 MHz
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# port budgets in functional mode, each interface in both directions; the delay outside the block
# does not shrink with its clock, so they stay as at 1.125 GHz
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "fault"
modes = ["func"]
output_ns = [0.0, 0.311]

[[timing.port]]
name = "lnk_in_*"
modes = ["func"]
input_ns = [0.0, 0.917]

[[timing.port]]
name = "lnk_out_*"
modes = ["func"]
output_ns = [0.0, 0.833]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]

# every port in shift mode, and scan ports in functional mode
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput: 64 MACs per cycle per pixel, at 3 or 4 pixels per tile
[[goal]]
figure = "throughput_margin"
value = "bench_min_macs_per_cycle - 64 * bench_pixels"
min = 0.0

[[goal]]
figure = "bench_pixels"
min = 3
max = 4

# fault after the group's last drained output, without back-pressure
[[goal]]
figure = "bench_max_fault_latency_cycles"
max = 7

# outline of the 1.125 GHz grade, kept so that the block drops into the same slot (215.35 x 314.55 um)
[[goal]]
figure = "die_area_um2"
min = 67700.0
max = 67780.0
