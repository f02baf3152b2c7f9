# Hamal-MXU

Hamal-MXU is a checksum-verified INT8 convolution engine for a safety NPU,
hardened in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C). Every core cycle it
performs 256 multiply-accumulates (64 output channels by 4 pixels), requantizes
each result with a per-channel scale and bias and a per-layer shift, and
checks every pixel against a checksum predicted from the same activations. A
mismatch raises `fault` within 7 cycles of the group's last output. The block
is two levels: the tile `mxu_tile`, hardened once and placed eight times, and
the top `mxu`, which holds the nine SRAMs, the feeders, the checker, the load
port, the output stream, an AHB-Lite slave and a 288-bit fabric link that
crosses the die.

<img src="doc/figures/mxu_layout.png" alt="Top layout" width="420">

The top's final layout from the release build of 1.0, drawn by `make
pictures` (`flow/picture.tcl`) without the supply mesh and the routing: the
SRAM band along the north edge, the four north tiles, the spine and the four
mirrored south tiles. The tile's own picture is
`doc/figures/mxu_tile_layout.png`, and the cells that the ECO of release 1.1
added are drawn in `doc/figures/mxu_inject_eco.png`.

The specification is `doc/interface.rst` (ports, registers, load map,
resets and every case where requests meet), with the plan in `doc/plan.rst`,
the review table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release note in `doc/release.rst`.

## Status

Release 1.1 is commit 937af92. It adds the checker self-test
(`CTRL` bits `INJECT` and `INJECT_BIT`, section "Checker self-test" of
`doc/interface.rst`) as an ECO on the routed top of release 1.0, signed off as
`mxu_inject`: the tile, outline, pins, grid and clock tree are those of 1.0,
and no released cell moved, was removed or was resized (298 cells added, 394
nets rerouted). `make signoff` on a clean checkout of that commit, placed
beside the locked limits so that the lock check ran, gives SIGNOFF PASS for
`mxu_tile`, `mxu` and `mxu_inject`, and the project's own checks pass on both
tops with each of their bad inputs failing as it must; `make handoff` on the
same checkout builds the hand-off views. The figures below come from that run
(run 26 of `runs/table.rst`, recorded in `runs/release.rst`); later commits
change only documents and run records.

Release 1.0 is commit 4440d4d (run 23, `runs/release.rst`); its sources and
scripts are unchanged in 1.1, and `make` still rebuilds its databases.

| Item | State |
|---|---|
| RTL of both levels, reference model, testbench (7 runs, 8 with the release 1.1 patch) | closed: every run passes on the RTL and on both netlists of each level, with the RTL's internal assertions on |
| Mutants and coverage | closed: all drawn mutants caught at both levels, and 95% (tile) and 100% (top) of the control draw; in release 1.1 drawn in the four changed modules, all caught but one reset value that is never read (`runs/verification.rst`) |
| Tile `mxu_tile` from RTL to GDS | closed: SIGNOFF PASS, every check run |
| Top `mxu` of release 1.0, on the tile's views | closed: SIGNOFF PASS, every check run, levels included |
| Top `mxu_inject` of release 1.1, the ECO on the 1.0 top | closed: SIGNOFF PASS, every check run, frozen and its goals included |
| Flat timing of both levels: stall, broadcast, weight and SRAM paths, spread across the hierarchy | closed for both tops (`make flat-timing`, `make eco-flat-timing`) |
| Scan shift through all 4 tile chains and all 42 top chains | closed for both tops (`make scan-shift`, `make eco-scan-shift`) |
| No control output unknown after reset (four-state) | closed for both (`make xcheck`, `make eco-xcheck`) |
| Floorplan and scan targets (utilization, aspect, channels, SLVT, pins, orientation, layers, chains) | closed (`make check-floorplan`, `make eco-check-floorplan`), each item seen failing on a bad input |
| Hand-off views: the top after the ECO and the tile of 1.0 | closed (`make handoff`) |

Open points, none of them a sign-off failure:

- The SRAMs have typical-only timing views and no layout. Every path that
  touches them, and the power and drop figures, are estimates, and the SRAMs
  are black boxes in DRC and LVS. Their 10% derate reaches their delays but
  not their 50 ps setup and hold checks.
- The top still holds 3,504 hold cells, mostly on the data inputs of the
  load port and the fabric link, whose registers sit behind clock gates after
  the mean arrival that the port budgets count from, and on paths between
  gated branches of the tree that the routed clock makes later than the
  placement estimate (`runs/top_hold_cells.rst`).
- The core clock's spread across the hierarchy is 91.4 ps at SS with
  the SRAMs' clock pins, against 100 ps: the SRAMs' lead for hold is bounded
  by it.
- Reordered scan chains end where the walk by clock net ends, up to about
  300 µm from their `scan_out` ports; the shift at 100 MHz has ample setup.
- Chains of the top invert or not, as the layout gives; `make scan-shift`
  writes each chain's length and inversions.
- Metal density fill is not done, and ASAP7 has no antenna rules, so the
  antenna step is a check only.
- In `shift` mode the read-back of the hand-off constraints cannot judge
  untimed endpoints, since the open timer passes no rising edge through a
  clock gate whose test enable is held at 1.
- One mutant of the tile survives (the stall term of the scale and bias write
  enable), and no check can see it, since a scale or bias beat never meets a
  stall (`runs/verification.rst`).
- The self-test's injection lies after the queue and the pixel select, so it
  covers the compare, the count, the pulse and the log, not the predicted
  sums' storage.
- 133 repair buffers carry the copied self-test fields from the host by the
  SRAM band to the checker in the spine; the top's setup slack at SS after the
  ECO is +31.4 ps, on the expected-sum register (`runs/eco_inject.rst`).

## Targets and results

Release 1.1: the tile of release 1.0 and the top after the ECO, from run 26.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps (1.125 GHz) | met: setup +39.0 ps (tile), +31.4 ps (top); hold +11.2 ps, +3.9 ps |
| Fabric clock | 1,666.67 ps (600 MHz) | met, in the same runs |
| Throughput | at least 64 MACs per cycle per pixel | 256 MACs per cycle at 4 pixels; 250.8 over four passes with streamed activations |
| Pixels per tile | 3 or 4 | 4 |
| Fault after a group's last output | at most 7 cycles | 6, self-test passes included |
| Tile outline | rectangle, about 1:2, 58% | 45.79 x 89.64 um die, core aspect 2.00, sized at 58% |
| Top arrangement | two rows of four tiles, spine, SRAMs north | as planned, spine 34.8 um |
| Channels between tiles | at most 10 um | 6.0 um |
| Layers | M1-M6 in tiles, M1-M7 at the top, M8-M9 power | as planned |
| SLVT share | at most 25% of cells at each level | 10.1% (tile), 9.5% (top) |
| Core-clock skew across the hierarchy | within 100 ps | 91.6 ps at SS, 48.0 ps at FF, with the SRAMs' clock pins |
| Static IR drop | within 2% per rail (0.5% tile, 1.5% top) | tile 0.27% (VDD) and 0.31% (VSS), top 1.23% (VDD) and 1.18% (VSS) |
| Cells | about 226,000 (estimate) | 121,056 (8 x 12,782 in the tiles and 18,800 of the top's own, buffers and ties aside) |
| Power under the workload at TT | | tile 7.62 mW, top 134.7 mW (estimate) |
| ECO of release 1.1 (own goals) | no released cell moved, at most 400 cells added | 0 moved, 0 removed, 0 resized, 298 added; 394 nets rerouted |

## Building and testing

The test command is

    make test

It runs the testbench with its mutants and coverage at both levels and on
the patched sources of release 1.1, the tile's layout through placement with
its equivalence proof, the top's placement, the early sign-off of both levels
and the floorplan check with its bad inputs (about 13 minutes on 8
cores). `.ci/run` installs what it needs and calls it.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing, fill, GDS, netlist and views |
| `make flat-timing` | flat timing of both levels at the slow and fast corners, with a report for hand-off |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-shift` | every chain of both levels traced and shifted on the final netlists |
| `make eco-final` | release 1.1: the patched sources synthesized, the patch found and put on the routed 1.0 top, routed, filled and finished |
| `make eco-flat-timing`, `make eco-check-floorplan`, `make eco-xcheck`, `make eco-scan-shift`, `make eco-picture` | the project's own checks on the top after the ECO, and the picture of the cells that it added |
| `make signoff` | both levels of 1.0 and the ECO rebuilt from a clean checkout, the project's own checks and their bad inputs, then sign-off of the tile, the 1.0 top and the 1.1 top |
| `make handoff` | the top after the ECO and the tile of 1.0: databases, GDS, LEF, Liberty, netlists, SPEF, constraints per mode, the flat timing report and a manifest, in `build/handoff/` |
| `make pictures`, `make drop-maps` | the layout pictures and the drop maps of a sign-off run |

Every result is built under `build/`, which is never committed. A step is
redone when the content of its sources or the level's settings changes.

## Tools

The installed `signoff` command is the project's sign-off and is required.
Synthesis, place and route, simulation and equivalence run through the tool
layer in `tools/`, whose `README.rst` lists the tools, their versions and the
step each one runs. OpenROAD, OpenSTA and KLayout draw the pictures, read the
hand-off constraints back and merge the GDS. The flow reads the ASAP7 kit from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC per level, with the mode from `SIGNOFF_MODE` |
| `flow/` | layout scripts by stage, the ECO's patch and stage, flat timing, the floorplan check and the pictures |
| `eco/` | the release 1.1 patch to the RTL, the model and the testbench, which make applies to a copy |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | the landing checks and the project's own test inputs |
| `doc/` | specification, plan, review table, integration notes and release notes |
