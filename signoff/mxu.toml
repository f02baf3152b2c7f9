include = "signoff/mxu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mxu/synth.v"
def = "build/mxu/final.def"
gds = "build/mxu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/mxu_tile.lef"
lib = { slow = "build/mxu_tile/mxu_tile.SS.lib", typical = "build/mxu_tile/mxu_tile.TT.lib", fast = "build/mxu_tile/mxu_tile.FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
