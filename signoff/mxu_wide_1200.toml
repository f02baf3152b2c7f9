# the wide-memory derivative of release 1.3.2 at 1.2 GHz: the weight buffer in two fakeram7_256x256, one over
# each pair of tile columns, with release 1.3.2's function, ports, programming model and slot
include = "signoff/mxu_wide_1200.limits.toml"
design = "design.json"
patience = 4

# the build folder, which a run of the flow elsewhere names by -D build=FOLDER, and the layout's stage,
# which the flow names by -D stage=10_routed for the extraction that its last hold repair reads
[vars]
build = "build"
stage = "final"

[files]
synth = "$build/mxu_wide_1200/synth.v"
def = "$build/mxu_wide_1200/$stage.def"
gds = "$build/mxu_wide_1200/$stage.gds"

# each tile counts with the power of its own signed-off run on the same layout (test=workload, seed 2, at
# TT), which sign-off reads from the tile's report; the levels check holds that run to the same GDS
[power]

# the bump array on M9: a staggered array of 16 um pads, 43.2 um apart for each rail and centred on the
# die, each fed at three points along the strap under its pad
sources.VDD = [
  ["M9", 15.08, 19.88], ["M9", 15.08, 25.88], ["M9", 15.08, 31.88],
  ["M9", 15.08, 63.08], ["M9", 15.08, 69.08], ["M9", 15.08, 75.08],
  ["M9", 15.08, 106.28], ["M9", 15.08, 112.28], ["M9", 15.08, 118.28],
  ["M9", 15.08, 149.48], ["M9", 15.08, 155.48], ["M9", 15.08, 161.48],
  ["M9", 15.08, 192.68], ["M9", 15.08, 198.68], ["M9", 15.08, 204.68],
  ["M9", 15.08, 235.88], ["M9", 15.08, 241.88], ["M9", 15.08, 247.88],
  ["M9", 15.08, 279.08], ["M9", 15.08, 285.08], ["M9", 15.08, 291.08],
  ["M9", 58.28, 19.88], ["M9", 58.28, 25.88], ["M9", 58.28, 31.88],
  ["M9", 58.28, 63.08], ["M9", 58.28, 69.08], ["M9", 58.28, 75.08],
  ["M9", 58.28, 106.28], ["M9", 58.28, 112.28], ["M9", 58.28, 118.28],
  ["M9", 58.28, 149.48], ["M9", 58.28, 155.48], ["M9", 58.28, 161.48],
  ["M9", 58.28, 192.68], ["M9", 58.28, 198.68], ["M9", 58.28, 204.68],
  ["M9", 58.28, 235.88], ["M9", 58.28, 241.88], ["M9", 58.28, 247.88],
  ["M9", 58.28, 279.08], ["M9", 58.28, 285.08], ["M9", 58.28, 291.08],
  ["M9", 101.48, 19.88], ["M9", 101.48, 25.88], ["M9", 101.48, 31.88],
  ["M9", 101.48, 63.08], ["M9", 101.48, 69.08], ["M9", 101.48, 75.08],
  ["M9", 101.48, 106.28], ["M9", 101.48, 112.28], ["M9", 101.48, 118.28],
  ["M9", 101.48, 149.48], ["M9", 101.48, 155.48], ["M9", 101.48, 161.48],
  ["M9", 101.48, 192.68], ["M9", 101.48, 198.68], ["M9", 101.48, 204.68],
  ["M9", 101.48, 235.88], ["M9", 101.48, 241.88], ["M9", 101.48, 247.88],
  ["M9", 101.48, 279.08], ["M9", 101.48, 285.08], ["M9", 101.48, 291.08],
  ["M9", 144.68, 19.88], ["M9", 144.68, 25.88], ["M9", 144.68, 31.88],
  ["M9", 144.68, 63.08], ["M9", 144.68, 69.08], ["M9", 144.68, 75.08],
  ["M9", 144.68, 106.28], ["M9", 144.68, 112.28], ["M9", 144.68, 118.28],
  ["M9", 144.68, 149.48], ["M9", 144.68, 155.48], ["M9", 144.68, 161.48],
  ["M9", 144.68, 192.68], ["M9", 144.68, 198.68], ["M9", 144.68, 204.68],
  ["M9", 144.68, 235.88], ["M9", 144.68, 241.88], ["M9", 144.68, 247.88],
  ["M9", 144.68, 279.08], ["M9", 144.68, 285.08], ["M9", 144.68, 291.08],
  ["M9", 187.88, 19.88], ["M9", 187.88, 25.88], ["M9", 187.88, 31.88],
  ["M9", 187.88, 63.08], ["M9", 187.88, 69.08], ["M9", 187.88, 75.08],
  ["M9", 187.88, 106.28], ["M9", 187.88, 112.28], ["M9", 187.88, 118.28],
  ["M9", 187.88, 149.48], ["M9", 187.88, 155.48], ["M9", 187.88, 161.48],
  ["M9", 187.88, 192.68], ["M9", 187.88, 198.68], ["M9", 187.88, 204.68],
  ["M9", 187.88, 235.88], ["M9", 187.88, 241.88], ["M9", 187.88, 247.88],
  ["M9", 187.88, 279.08], ["M9", 187.88, 285.08], ["M9", 187.88, 291.08],
]
sources.VSS = [
  ["M9", 33.48, 41.48], ["M9", 33.48, 47.48], ["M9", 33.48, 53.48],
  ["M9", 33.48, 84.68], ["M9", 33.48, 90.68], ["M9", 33.48, 96.68],
  ["M9", 33.48, 127.88], ["M9", 33.48, 133.88], ["M9", 33.48, 139.88],
  ["M9", 33.48, 171.08], ["M9", 33.48, 177.08], ["M9", 33.48, 183.08],
  ["M9", 33.48, 214.28], ["M9", 33.48, 220.28], ["M9", 33.48, 226.28],
  ["M9", 33.48, 257.48], ["M9", 33.48, 263.48], ["M9", 33.48, 269.48],
  ["M9", 33.48, 300.68], ["M9", 33.48, 306.68], ["M9", 33.48, 312.68],
  ["M9", 76.68, 41.48], ["M9", 76.68, 47.48], ["M9", 76.68, 53.48],
  ["M9", 76.68, 84.68], ["M9", 76.68, 90.68], ["M9", 76.68, 96.68],
  ["M9", 76.68, 127.88], ["M9", 76.68, 133.88], ["M9", 76.68, 139.88],
  ["M9", 76.68, 171.08], ["M9", 76.68, 177.08], ["M9", 76.68, 183.08],
  ["M9", 76.68, 214.28], ["M9", 76.68, 220.28], ["M9", 76.68, 226.28],
  ["M9", 76.68, 257.48], ["M9", 76.68, 263.48], ["M9", 76.68, 269.48],
  ["M9", 76.68, 300.68], ["M9", 76.68, 306.68], ["M9", 76.68, 312.68],
  ["M9", 119.88, 41.48], ["M9", 119.88, 47.48], ["M9", 119.88, 53.48],
  ["M9", 119.88, 84.68], ["M9", 119.88, 90.68], ["M9", 119.88, 96.68],
  ["M9", 119.88, 127.88], ["M9", 119.88, 133.88], ["M9", 119.88, 139.88],
  ["M9", 119.88, 171.08], ["M9", 119.88, 177.08], ["M9", 119.88, 183.08],
  ["M9", 119.88, 214.28], ["M9", 119.88, 220.28], ["M9", 119.88, 226.28],
  ["M9", 119.88, 257.48], ["M9", 119.88, 263.48], ["M9", 119.88, 269.48],
  ["M9", 119.88, 300.68], ["M9", 119.88, 306.68], ["M9", 119.88, 312.68],
  ["M9", 163.08, 41.48], ["M9", 163.08, 47.48], ["M9", 163.08, 53.48],
  ["M9", 163.08, 84.68], ["M9", 163.08, 90.68], ["M9", 163.08, 96.68],
  ["M9", 163.08, 127.88], ["M9", 163.08, 133.88], ["M9", 163.08, 139.88],
  ["M9", 163.08, 171.08], ["M9", 163.08, 177.08], ["M9", 163.08, 183.08],
  ["M9", 163.08, 214.28], ["M9", 163.08, 220.28], ["M9", 163.08, 226.28],
  ["M9", 163.08, 257.48], ["M9", 163.08, 263.48], ["M9", 163.08, 269.48],
  ["M9", 163.08, 300.68], ["M9", 163.08, 306.68], ["M9", 163.08, 312.68],
  ["M9", 206.28, 41.48], ["M9", 206.28, 47.48], ["M9", 206.28, 53.48],
  ["M9", 206.28, 84.68], ["M9", 206.28, 90.68], ["M9", 206.28, 96.68],
  ["M9", 206.28, 127.88], ["M9", 206.28, 133.88], ["M9", 206.28, 139.88],
  ["M9", 206.28, 171.08], ["M9", 206.28, 177.08], ["M9", 206.28, 183.08],
  ["M9", 206.28, 214.28], ["M9", 206.28, 220.28], ["M9", 206.28, 226.28],
  ["M9", 206.28, 257.48], ["M9", 206.28, 263.48], ["M9", 206.28, 269.48],
  ["M9", 206.28, 300.68], ["M9", 206.28, 306.68], ["M9", 206.28, 312.68],
]

[[mode]]
name = "func"
sdc = ["constraints/mxu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

# release 1.1's weight SRAM, which the frozen start holds; the start is read with the macros named here, and the
# derivative places none
[[macro]]
name = "fakeram_256x128"
lef = "/opt/orfs/flow/platforms/asap7/lef/fakeram_256x128.lef"

[[macro]]
name = "mxu_tile"
report = "$build/signoff/mxu_tile_1200/report.json"
lef = "$build/mxu_tile_1200/mxu_tile.lef"
gds = "$build/mxu_tile_1200/final.gds"
lib = { slow = "$build/mxu_tile_1200/mxu_tile.SS.lib", typical = "$build/mxu_tile_1200/mxu_tile.TT.lib", fast = "$build/mxu_tile_1200/mxu_tile.FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hmastlock", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes single word accesses, so burst, protection and lock are ignored, NONSEQ and SEQ are told apart by htrans[1] alone, and no register field lies above bit 10"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_start.acknowledge", "u_host.u_start.request", "u_host.u_status.status_acknowledge", "u_host.u_status.status_request"]
reason = "four-phase request and acknowledge of the start and status handshakes, one two-flop synchronizer each"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_resets.u_core_in_core.meta", "u_resets.u_core_in_fab.meta"]
reason = "the core reset pin is asynchronous and is synchronized in both domains"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_resets.u_fab_in_core.meta", "u_resets.u_fab_in_fab.meta"]
reason = "the fabric reset pin is asynchronous and is synchronized in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_start.snapshot_window", "u_host.u_start.snapshot_words", "u_host.u_start.snapshot_width", "u_host.u_start.snapshot_height", "u_host.u_start.snapshot_shift"]
reason = "the start snapshot is held from the START write until the acknowledge, and the core copies it only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_start.snapshot_inject", "u_host.u_start.snapshot_inject_bit"]
reason = "the self-test fields are part of the start snapshot; like the configuration they are held from the START write until the acknowledge, and the core copies them only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_status.snapshot"]
reason = "the status snapshot is held while the request is high, and the fabric copy loads only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_status.snapshot_report"]
to = ["u_host.u_start.report_wait"]
reason = "the mark of the status snapshot loads with the snapshot and is held with it while the request is high, and the fabric side's wait reads it only in the cycle in which the copy loads, on the synchronized request"

# the outline of the 1.125 GHz grade, so that the block drops into the same slot
[[goal]]
figure = "die_width_um"
min = 215.34
max = 215.36

[[goal]]
figure = "die_height_um"
min = 314.54
max = 314.56

# the abstract of releases 1.1 to 1.3 (ports, pin shapes, pin order and outline), against the release 1.1
# top that make builds from its commit
[frozen]
start = "$build/release-1.1/mxu_inject/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the power of release 1.3.1 at 1.2 GHz, whose eight tiles' recovered power brought the top to at most 142.8 mW
[[goal]]
figure = "power_mw"
max = 142.8

# setup at SS with 2% of the period in hand, the record's tolerance
[[goal]]
figure = "setup_slack_ns"
min = 0.015
