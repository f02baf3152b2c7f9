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

The top's final layout from the release build of 1.2, drawn by `make
pictures` (`flow/picture.tcl`) without the supply mesh and the routing: the
SRAM band along the north edge, the four north tiles, the spine and the four
mirrored south tiles. The tile's own picture is
`doc/figures/mxu_tile_layout.png`, the spare cells are drawn in
`doc/figures/mxu_spare_cells.png`, and the cells that the ECO of release 1.1
added to the 1.0 top in `doc/figures/mxu_inject_eco.png`.

The specification is `doc/interface.rst` (ports, registers, load map,
resets and every case where requests meet), with the plan in `doc/plan.rst`,
the review table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release note in `doc/release.rst`.

## Status

Release 1.2 is commit 39baf6c. It lays the top out again from its sources, with the checker
self-test of release 1.1 folded into the RTL, the model and the testbench.
The tile is release 1.0's (same sources, settings and database), and the top
keeps the abstract of release 1.1 (ports, pin shapes, pin order and outline),
checked by sign-off's frozen check against release 1.1 built from its commit.
The top has 248 spare cells for metal-only changes. `make signoff` on a clean
checkout of that commit, placed beside the locked limits so that the lock
check ran, gives SIGNOFF PASS for `mxu_tile` (28 passed) and `mxu` (31
passed, its goals, record and frozen check included), and the project's own
checks pass with each bad input failing as it must; `make handoff` on the same
checkout builds the hand-off views. The figures below come from that run (run
42 of `runs/table.rst`, recorded in `runs/release.rst`); later commits change
only documents and run records.

Releases 1.0 (commit 4440d4d) and 1.1 (commit 937af92) stay buildable from
their commits: check either out and run `make signoff`. `make release-1.1`
builds release 1.1 in a worktree under the build folder, as the start of the
frozen check and the baseline of the cell count.

| Item | State |
|---|---|
| RTL of both levels, reference model, testbench (8 runs, the self-test's `inject` run included) | closed: every run passes on the RTL and on the netlists of both levels |
| Mutants and coverage | closed: all drawn mutants caught at the top; one tile survivor that no check can see (`runs/verification.rst`) |
| Tile `mxu_tile` from RTL to GDS | closed: SIGNOFF PASS, every check run; the database of release 1.0 |
| Top `mxu` of release 1.2 on the tile's views | closed: SIGNOFF PASS, every check run, frozen abstract and the release's goals included |
| Flat timing of both levels on sign-off's extraction: stall, broadcast, weight and SRAM paths, spread across the hierarchy | closed (`make flat-timing`), each bad input failing as it must |
| Scan shift through all 4 tile chains and all 42 top chains, spare flops included | closed (`make scan-shift`) |
| No control output unknown after reset (four-state) | closed (`make xcheck`) |
| Floorplan and scan targets | closed (`make check-floorplan`), each item seen failing on a bad input |
| Hand-off views of release 1.2 | closed (`make handoff`) |
| Release 1.2 targets against release 1.1 | closed but one: repair buffers 10,133 against at most 8,551 (`signoff/pending`, `runs/top_respin.rst`) |

Open points, none of them a sign-off failure:

- The top holds 10,133 repair buffers, 21% fewer than release 1.1's 12,826
  but short of the third fewer that the release aimed at. They lie on the
  long buses of the SRAM band, the spine and the link, about one every 30 to
  60 µm; without the placement's own buffering, routing needs them later
  and setup fails at global routing (`runs/top_respin.rst`).
- The load port's entry registers are clocked at the tree's balance, so
  each of its input bits pays its hold with a delay cell (about 1,100 of the
  1,680 hold cells); clocking them early would move the SRAMs with them
  (the plan's section "Clock budget").
- The SRAMs have typical-only timing views and no layout. Every path that
  touches them, and the power and drop figures, are estimates, and the SRAMs
  are black boxes in DRC and LVS. The SRAMs' lead after the clock tree step's
  legalization lies between 19 and 47 ps at SS against the 40 ps aimed at.
- Sign-off counts each SRAM's power twice, by its view and by the power
  stated in the limits, in release 1.1's 134.72 mW and in release 1.2's
  figure alike.
- The flow's own extraction reads some clock leaves of the top up to 19 ps
  faster than sign-off's, so the top's last hold repair and the flat timing
  read sign-off's extraction of the routed layout.
- Reordered scan chains end where the walk by clock net ends, and their
  lengths and polarities differ from release 1.1's (`doc/integration.rst`).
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

## Targets and results

Release 1.2: the tile of release 1.0 and the top laid out again, from
run 42. The release's own targets against release 1.1 are in
`runs/top_respin.rst`.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 888.89 ps (1.125 GHz) | met: setup +39.0 ps (tile), +102.3 ps (top); hold +11.2 ps, +9.3 ps |
| Fabric clock | 1,666.67 ps (600 MHz) | met, in the same runs |
| Throughput | at least 64 MACs per cycle per pixel | 256 MACs per cycle at 4 pixels; 250.8 over four passes with streamed activations |
| Pixels per tile | 3 or 4 | 4 |
| Fault after a group's last output | at most 7 cycles | 6, self-test passes included |
| Tile outline | rectangle, about 1:2, 58% | 45.79 x 89.64 um die, core aspect 2.00, sized at 58% |
| Top arrangement | two rows of four tiles, spine, SRAMs north | as planned, spine 34.8 um |
| Channels between tiles | at most 10 um | 6.0 um |
| Layers | M1-M6 in tiles, M1-M7 at the top, M8-M9 power | as planned |
| SLVT share | at most 25% of cells at each level | 10.1% (tile), 10.6% (top) |
| Core-clock skew across the hierarchy | within 100 ps | 72.3 ps at SS, 47.4 ps at FF, with the SRAMs' clock pins, on sign-off's extraction |
| Static IR drop | within 2% per rail (0.5% tile, 1.5% top) | tile 0.27% (VDD) and 0.31% (VSS), top 1.12% (VDD) and 1.23% (VSS) |
| Cells | about 226,000 (estimate) | 121,056 (8 x 12,782 in the tiles and 18,800 of the top's own logic, buffers, ties and spares aside) |
| Power under the workload at TT | | tile 7.62 mW, top 134.55 mW (estimate) |

## Building and testing

The test command is

    make test

It runs the testbench with its mutants and coverage at both levels, the
tile's layout through placement with its equivalence proof, the top's
placement (which builds release 1.1 from its commit for the top's pins), the
scan reorder's case and its bad copies, the early sign-off of both levels and
the floorplan check with its bad inputs. `.ci/run` installs what it needs and
calls it. The checkout needs the history back to release 1.1 (commit
937af92), since make builds that release in a worktree.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan, spare cells and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing, the top's last hold repair on sign-off's extraction, fill, GDS, netlist and views |
| `make release-1.1` | release 1.1 built from its commit in a worktree under `build/release-1.1` |
| `make flat-timing` | flat timing of both levels at the slow and fast corners on sign-off's extraction, with a report for hand-off |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-shift` | every chain of both levels traced and shifted on the final netlists |
| `make count-cells` | the top's cells by origin beside release 1.1's, with the top's own power by group where `COUNT_POWER_RUN` names a sign-off run |
| `make signoff` | both levels and the release 1.1 start rebuilt from a clean checkout, the project's own checks and their bad inputs, then sign-off of the tile and the top |
| `make handoff` | the top of 1.2 and the tile of 1.0: databases, GDS, LEF, Liberty, netlists, SPEF, constraints per mode, the flat timing report and a manifest, in `build/handoff/` |
| `make eco-final ECO_PATCH=FILE` | a later functional change as an ECO on the routed top, as release 1.1 was made; last run for release 1.1, and a later ECO needs its own sign-off configuration |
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
| `constraints/` | one SDC per level, with the mode from `SIGNOFF_MODE` |
| `flow/` | layout scripts by stage, the spare cells, the cell count, the ECO's patch finder and stage, flat timing, the floorplan check and the pictures |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | the landing checks and the project's own test inputs |
| `doc/` | specification, plan, review table, integration notes and release notes |
