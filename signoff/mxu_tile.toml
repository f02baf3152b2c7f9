include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

# the build folder, which a run of the flow elsewhere names by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/mxu_tile/synth.v"
def = "$build/mxu_tile/final.def"
gds = "$build/mxu_tile/final.gds"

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

# outline frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 45.79
max = 45.80

[[goal]]
figure = "die_height_um"
min = 89.63
max = 89.65
