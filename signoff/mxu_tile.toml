include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth.v"
def = "build/mxu_tile/final.def"
gds = "build/mxu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
