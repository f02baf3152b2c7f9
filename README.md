# Hamal-MXU

Hamal-MXU is a checksum-verified INT8 convolution engine for a safety NPU,
hardened in ASAP7 at 1.125 GHz and, as a second speed grade, at 1.2 GHz
(SS, 0.63 V, 100 C). Every core cycle it
performs 256 multiply-accumulates (64 output channels by 4 pixels), requantizes
each result with a per-channel scale and bias and a per-layer shift, and
checks every pixel against a checksum predicted from the same activations. A
mismatch raises `fault` within 7 cycles of the group's last output. The block
is two levels: the tile `mxu_tile`, hardened once and placed eight times, and
the top `mxu`, which holds the nine SRAMs, the feeders, the checker, the load
port, the output stream, an AHB-Lite slave and a 288-bit fabric link that
crosses the die.

<img src="doc/figures/mxu_1200_layout.png" alt="Top layout of the 1.2 GHz grade" width="420">

The top's final layout of the 1.2 GHz grade (run 50 of `runs/table.rst`),
drawn by `make pictures` (`flow/picture.tcl`) without the supply mesh and the
routing: the SRAM band along the north edge, the four north tiles, the spine
and the four mirrored south tiles. The tile's own picture is
`doc/figures/mxu_tile_1200_layout.png`. The pictures of the 1.125 GHz
releases are `doc/figures/mxu_layout.png` and `mxu_tile_layout.png` (release
1.2), `mxu_spare_cells.png`, `mxu_version_change.png` (release 1.3) and
`mxu_inject_eco.png` (release 1.1).

The specification is `doc/interface.rst` (ports, registers, load map,
resets and every case where requests meet), with the plan in `doc/plan.rst`,
the review table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release notes in `doc/release.rst`.

## Status

The current commit builds the 1.2 GHz speed grade, release 1.3 at 1.2 GHz:
release 1.3's function, `VERSION` (0x0000_0103) included, laid out again at
both levels for a core clock of 833.33 ps at SS, in the slot of release 1.3.
Its levels are `mxu_tile_1200` and `mxu_1200` (`signoff/mxu_tile_1200.toml`,
`signoff/mxu_1200.toml`, each with its locked limits). The tile keeps the
1.125 GHz grade's outline and release 1.0's pins; the top keeps the abstract,
the grid and the bumps of releases 1.1 to 1.3. Release 1.3 at 1.2 GHz is
commit 04a069b. `make signoff` on a clean checkout of it, placed beside the
locked limits so that the lock check ran, gives SIGNOFF PASS for
`mxu_tile_1200` and `mxu_1200`, and the project's own checks pass with each
bad input failing as it must; `make handoff` on the same checkout delivers
the grade's views. The figures below come from that run (run 52 of
`runs/table.rst`, recorded in `runs/release.rst`), whose layouts are byte for
byte those of runs 49 and 50; later commits change only documents and run
records.

The 1.125 GHz grade stays buildable from its commits: releases 1.0 (commit
4440d4d), 1.1 (937af92), 1.2 (39baf6c) and 1.3 (09b5652). Check one out in a
clean checkout and run `make signoff` and `make handoff`. On the current
commit `make release-1.1` builds release 1.1 in a worktree under the build
folder, as the start of the top's frozen check and the source of the top's
and the tile's pins.

| Item | State |
|---|---|
| RTL of both levels (release 1.3's `VERSION` folded in), reference model, locked testbench (8 runs) | closed: every run passes on the RTL and on the netlists of both levels, at 833.33 ps and at 888.89 and 784.31 ps (`make crossing-ratios`) |
| Mutants and coverage | closed: every drawn mutant caught at both levels; three handshake mutants fail at the other ratios, one of which passes at 833.33 ps (`make test-crossing-ratios`); one tile survivor that no check can see (`runs/verification.rst`) |
| Tile `mxu_tile_1200` from RTL to GDS | closed: SIGNOFF PASS, every check run, frozen pins against release 1.0's tile and the grade's goals included |
| Top `mxu_1200` on the grade's tile views | closed: SIGNOFF PASS, every check run, frozen abstract against release 1.1 and the grade's goals included |
| Flat timing of both levels on sign-off's extraction: stall, broadcast, weight and SRAM paths, spread across the hierarchy | closed (`make flat-timing`), each bad input failing as it must |
| Supply pins and power grid of both levels against release 1.1's | closed (`make check-grid`), a moved strap failing as it must |
| Scan shift through all 4 tile chains and all 42 top chains | closed (`make scan-shift`) |
| No control output unknown after reset (four-state) | closed (`make xcheck`) |
| Floorplan and scan targets | closed (`make check-floorplan`), each item seen failing on a bad input |
| Hand-off views of the grade | closed (`make handoff`) |
| Targets of the grade | closed (`runs/grade_1200.rst`); the top's cells by origin grow by 1.6%, the hold cells by 29% with their cause given |

Open points, none of them a sign-off failure:

- The top's hold margin at FF is 4.2 ps on sign-off's extraction, the aim of
  its last hold repair, against 9.3 ps in release 1.3; the tile's power is
  8.49 mW against its bound of 8.53 mW.
- The hold cells grow from 1,680 to 2,171: the grade's shorter tree clocks
  the weight read registers 7 ps ahead of the spine registers at FF, so the
  spine registers need delay cells (446 against 103).
- The 20% tile-port share leaves 16.7 ps outside a tile input at 833.33 ps,
  and the stall path's top part exceeds its share; the flat timing judges the
  stall path whole (+201.8 ps at SS).
- The bench has no direct check of the status handshake's 12-cycle latency:
  two handshake mutants pass at every ratio (`runs/verification.rst`).
- The top holds 9,884 repair buffers on the long buses of the SRAM band, the
  spine and the link, short of release 1.2's target of a third fewer than
  release 1.1's 12,826.
- The SRAMs have typical-only timing views and no layout. Every path that
  touches them, and the power and drop figures, are estimates, and the SRAMs
  are black boxes in DRC and LVS.
- Sign-off counts each SRAM's power twice, by its view and by the power
  stated in the limits.
- The flow's own extraction reads some clock leaves of the top faster than
  sign-off's, so the top's last hold repair and the flat timing read
  sign-off's extraction of the routed layout.
- Metal density fill is not done, and ASAP7 has no antenna rules, so the
  antenna step is a check only.
- In `shift` mode the read-back of the hand-off constraints cannot judge
  untimed endpoints, since the open timer passes no rising edge through a
  clock gate whose test enable is held at 1.
- One mutant of the tile survives (the stall term of the scale and bias write
  enable), and no check can see it (`runs/verification.rst`).
- The self-test's injection lies after the queue and the pixel select, so it
  covers the compare, the count, the pulse and the log, not the predicted
  sums' storage.
- An ERROR at 0x014 tells a driver that the block is release 1.2 or older,
  but not whether it is 1.0 (no self-test) or 1.1 and 1.2.
- Release 1.3's metal-only change at 1.125 GHz changed the masks of M4, M5,
  V3 and V4 although its new wires lie on M2 and M3 (`runs/eco_version.rst`).

## Targets and results

Release 1.3 at 1.2 GHz, from run 52 of `runs/table.rst` (commit 04a069b). Release 1.3's figures at 1.125 GHz
(run 46) stand beside them in `runs/grade_1200.rst`.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833.33 ps (1.2 GHz) | met: setup +34.4 ps (tile), +41.9 ps (top); hold +10.3 ps, +4.2 ps |
| Fabric clock | 1,666.67 ps (600 MHz) | met, in the same runs |
| Throughput | at least 64 MACs per cycle per pixel | 256 MACs per cycle at 4 pixels; 250.8 over four passes with streamed activations |
| Pixels per tile | 3 or 4 | 4 |
| Fault after a group's last output | at most 7 cycles | 6, self-test passes included |
| Tile outline | release 1.3's, 45.79 x 89.64 um | as released; cell area 2,390.8 um2 (+2.6% on release 1.0's, at most 5%), 63.3% of the core |
| Top arrangement | two rows of four tiles, spine, SRAMs north | as in release 1.3, spine 34.8 um |
| Channels between tiles | at most 10 um | 6.0 um |
| Layers | M1-M6 in tiles, M1-M7 at the top, M8-M9 power | as planned |
| SLVT share | at most 25% of cells at each level | 8.0% (tile), 10.1% (top) |
| Core-clock skew across the hierarchy | within 100 ps | 68.75 ps at SS, 43.13 ps at FF, with the SRAMs' clock pins, on sign-off's extraction |
| Static IR drop | within 2% per rail (0.5% tile, 1.5% top) | tile 0.26% (VDD) and 0.28% (VSS), top 1.19% (VDD) and 1.27% (VSS) |
| Energy per core cycle at TT under the workload | at most 5% above release 1.3's 119.6 pJ | top 146.16 mW (121.8 pJ, +1.8%), tile 8.49 mW (7.08 pJ, at most 8.53 mW) |
| Cells | about 226,000 (estimate) | 13,544 synthesized in each tile and 32,346 of the top's own (`runs/cells_grade_1200.rst`) |

## Building and testing

The test command is

    make test

It runs the testbench with its mutants and coverage at both levels of the
grade, the tile's layout through placement with its equivalence proof, the
top's placement (which builds release 1.1 from its commit for the pins), the
scan reorder's case and its bad copies, the bench at 15/8 and 17/8 of the
fabric clock on the sources and the netlists with its handshake mutants, the
early sign-off of both levels and the floorplan check with its bad inputs.
`.ci/run` installs what it needs and calls it. The checkout needs the history
back to release 1.1 (commit 937af92), since make builds that release in a
worktree.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan, spare cells and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing, the top's last hold repair on sign-off's extraction, fill, GDS, netlist and views |
| `make release-1.1` | release 1.1 built from its commit in a worktree under `build/release-1.1` |
| `make flat-timing` | flat timing of both levels at the slow and fast corners on sign-off's extraction, with a report for hand-off |
| `make check-grid` | the supply pins and power grid of both levels against release 1.1's |
| `make crossing-ratios`, `make test-crossing-ratios` | the locked bench at 888.89 and 784.31 ps on the sources and netlists, and its handshake mutants |
| `make path-groups` | the tile's endpoints grouped by the logic in front of them, with each group's worst setup slack |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-shift` | every chain of both levels traced and shifted on the final netlists |
| `make count-cells` | the top's cells by origin, with its own power by group where `COUNT_POWER_RUN` names a sign-off run |
| `make signoff` | both levels of the grade and the release 1.1 start rebuilt from a clean checkout, the project's own checks and their bad inputs, then sign-off of the tile and the top |
| `make handoff` | the grade's top and tile: databases, GDS, LEF, Liberty, netlists, SPEF, constraints per mode, the flat timing report and a manifest, in `build/handoff/` |
| `make metal-final METAL_PATCH=FILE METAL_CHANGE=FILE`, `make test-metal` | a metal-only change on the spares of the routed top, as release 1.3 was made, and the stage's stops on bad inputs; a later change needs its own sign-off configuration |
| `make eco-final ECO_PATCH=FILE` | a change that adds cells, as an ECO on the routed top, as release 1.1 was made |
| `make pictures`, `make spare-picture`, `make drop-maps` | the layout pictures, the spare cells' picture and the drop maps of a sign-off run |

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
| `constraints/` | one SDC per level, with the mode from `SIGNOFF_MODE` and the core period from one variable |
| `flow/` | layout scripts by stage, the spare cells, the cell count, the ECO's patch finder and stage, the metal-only stage's mapping, edit, routing and comparison, flat timing, the floorplan check and the pictures |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | the landing checks, the bench's runs at other clock ratios and the project's own test inputs |
| `doc/` | specification, plan, review table, integration notes and release notes |
