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

![Top layout](doc/figures/mxu_layout.png)

The top's final layout, drawn by `make pictures` (`flow/picture.tcl`) from the
final DEF of the sign-off build: the SRAM band along the north edge, the four
north tiles, the spine and the four mirrored south tiles, under the M8 and M9
mesh.

The specification is `doc/interface.rst` (ports, registers, load map,
resets and every case where requests meet), with the plan in `doc/plan.rst`,
the review table in `doc/design_review.rst` and integration notes in
`doc/integration.rst`.

## Status

Both levels are signed off: `signoff run` gives SIGNOFF PASS for `mxu_tile`
and for `mxu`, and the project's own checks pass in `make signoff`.
The figures below come from `make signoff` on the layouts built from commit
6486b29 (the sign-off runs recorded in `runs/signoff.csv`, and run 15 of
`runs/table.rst`). The RTL is frozen at commit e8cca17, with the tile's die at
45.79 x 89.64 um and the top's die at 215.35 x 314.55 um. A later RTL change
needs a reason from a report, a review or a failing test.

| Item | State |
|---|---|
| RTL of both levels, reference model, testbench (7 runs) | closed: every run passes on the RTL and on both netlists of each level |
| Mutants and coverage | closed: all drawn mutants caught at both levels, and 90% (tile) and 100% (top) of the control draw; lines 99.7% and branches 99.2% at the top |
| Tile `mxu_tile` from RTL to GDS | closed: SIGNOFF PASS, every check run (`runs/signoff.rst`) |
| Top `mxu` from RTL to GDS, on the tile's views | closed: SIGNOFF PASS, every check run, levels included (`runs/signoff.rst`) |
| Flat timing of both levels, stall and broadcast paths, skew across the hierarchy | closed (`make flat-timing`) |
| Scan shift through all 4 tile chains and all 42 top chains | closed (`make scan-shift`) |
| No control output unknown after reset (four-state) | closed (`make xcheck`) |
| Floorplan and scan targets (utilization, aspect, channels, SLVT, pins, orientation, layers, chains) | closed (`make check-floorplan`) |

Open points, none of them a sign-off failure:

- The SRAMs have typical-only timing views and no layout. Every path that
  touches them, and the power and drop figures, are estimates, and the SRAMs
  are black boxes in DRC and LVS.
- The top's VDD drop is 1.44% against its share of 1.5%. The rows above the
  SRAM band reach the grid only through short M5 pieces, so any growth of
  the band's power breaks it. Denser M7 straps over the band are the next
  fix.
- The top holds about 6,700 hold buffers, mostly at the SRAM inputs, which
  ask 50 ps of hold.
- Chains 32 to 40 of the top invert from `scan_in` to `scan_out` and the
  others do not. The polarity follows the layout, and `make scan-shift`
  writes each chain's length and inversions.
- Metal density fill is not done, and ASAP7 has no antenna rules, so the
  antenna step is a check only.
- The floorplan check is seen to fail on five bad inputs (a pin on the wrong
  edge, an upright south tile, a wide channel, a third of the tile's cells on
  SLVT, a tile without power), not yet on its utilization, aspect and layer
  items. `make test-check-floorplan`, `test-flat-timing` and
  `test-scan-shift` run the bad inputs, and `make signoff` runs them too.
- Three mutants that the draw can hit survive at the ports, and no port
  behaviour changes under them (`runs/verification.rst`).

## Targets and results

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps (1.125 GHz) | met: setup +39.1 ps (tile), +50.7 ps (top); hold +8.7 ps, +5.9 ps |
| Fabric clock | 1,666.67 ps (600 MHz) | met, in the same runs |
| Throughput | at least 64 MACs per cycle per pixel | 256 MACs per cycle at 4 pixels; 250.8 over four passes with streamed activations |
| Pixels per tile | 3 or 4 | 4 |
| Fault after a group's last output | at most 7 cycles | 6 |
| Tile outline | rectangle, about 1:2, 58% | 45.79 x 89.64 um die, core aspect 2.00, sized at 58%, 60.2% placed |
| Top arrangement | two rows of four tiles, spine, SRAMs north | as planned, spine 34.8 um |
| Channels between tiles | at most 10 um | 6.0 um |
| Layers | M1-M6 in tiles, M1-M7 at the top, M8-M9 power | as planned |
| SLVT share | at most 25% of cells at each level | tile 9.9%, top 7.3% (final DEF) |
| Core-clock skew across the hierarchy | within 100 ps | 59.2 ps at SS, 46.0 ps at FF |
| Static IR drop | within 2% per rail (0.5% tile, 1.5% top) | tile 0.27%, top 1.44% (VDD) and 1.38% (VSS) |
| Cells | about 226,000 (estimate) | 120,978 (8 x 12,782 in the tiles and 18,722 of the top's own) |
| Power under the workload at TT | | tile 7.65 mW, top 135 mW (estimate) |

## Building and testing

The test command is

    make test

It runs the testbench and its mutants at both levels, the tile's layout
through placement with its equivalence proof, the top's placement, the early
sign-off of both levels and the floorplan check (about 10 minutes on 8
cores). `.ci/run` installs what it needs and calls it.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing, fill, GDS, netlist and views |
| `make flat-timing` | flat timing of both levels at the slow and fast corners, with the stall and broadcast paths |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make signoff` | both levels rebuilt from a clean checkout, the project's own checks, then sign-off of the tile and the top |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and constraints of both levels in `build/handoff/` |
| `make scan-shift` | every chain of both levels traced and shifted on the final netlists |

Every result is built under `build/`, which is never committed.

## Tools

The installed `signoff` command is the project's sign-off and is required.
Synthesis, place and route, simulation and equivalence run through the tool
layer in `tools/`, whose `README.rst` lists the tools, their versions and the
step each one runs. OpenROAD and KLayout draw the pictures and merge the GDS.
The flow reads the ASAP7 kit from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the SRAM simulation models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | one SDC per level, with the mode from `SIGNOFF_MODE` |
| `flow/` | layout scripts by stage, flat timing and the floorplan check |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | the landing checks and the project's own test inputs |
| `doc/` | specification, plan, review table and integration notes |
