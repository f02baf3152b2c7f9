include = "signoff/mxu_tile_1200.limits.toml"
design = "designs/mxu_tile.json"

# the build folder, which a run of the flow elsewhere names by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/mxu_tile_1200/synth.v"
def = "$build/mxu_tile_1200/final.def"
gds = "$build/mxu_tile_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.sdc"]

# every port in shift mode and the scan ports in functional mode take 30% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# functional ports meet top registers at the pins
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# the abstract of release 1.0's tile, unchanged up to release 1.3 (ports, pin shapes, pin order and
# outline), against the release 1.1 tile that make builds from its commit
[frozen]
start = "$build/release-1.1/mxu_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the outline of the 1.125 GHz grade, a fixed input of the layout
[[goal]]
figure = "die_width_um"
min = 45.79
max = 45.80

[[goal]]
figure = "die_height_um"
min = 89.63
max = 89.65

# release 1.3.1 at 1.2 GHz: the standard-cell area of the grade's released tile (run 49) at most
[[goal]]
figure = "cell_area_um2"
max = 2390.8

# and 5% less power than its 8.49 mW, so that the energy per core cycle (at most 6.72 pJ) falls below
# release 1.3's 6.77 pJ at 1.125 GHz
[[goal]]
figure = "power_mw"
max = 8.07

# setup at SS with 2% of the period in hand, the record's tolerance
[[goal]]
figure = "setup_slack_ns"
min = 0.015
