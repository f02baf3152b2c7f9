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
mirrored south tiles. Release 1.3 changes only metal, so its cells stand as
drawn. The tile's own picture is `doc/figures/mxu_tile_layout.png`, the spare
cells are drawn in `doc/figures/mxu_spare_cells.png`, the spares and nets that
release 1.3 uses in `doc/figures/mxu_version_change.png`, and the cells that
the ECO of release 1.1 added to the 1.0 top in
`doc/figures/mxu_inject_eco.png`.

The specification is `doc/interface.rst` (ports, registers, load map,
resets and every case where requests meet), with the plan in `doc/plan.rst`,
the review table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release note in `doc/release.rst`.

## Status

Release 1.3 is commit 09b5652. It adds the read-only register `VERSION` at
0x014 (reads 0x0000_0103) in metal alone, on 16 spare cells of the host
cluster of the routed release 1.2 top: no cell is added, removed, moved or
resized, and only the 42 changed nets are routed again. The tile is release
1.0's, and the top's abstract, power grid, clock tree and scan chains are
release 1.2's. The sources and scripts of 1.2 stay as they are; the RTL and
testbench change is `eco/version.patch`, which make applies to a copy.
`make signoff` on a clean checkout of that commit, placed beside the locked
limits so that the lock check ran, gives SIGNOFF PASS for `mxu_tile`, `mxu`
(the 1.2 top, the start) and `mxu_version` (the 1.3 top, its frozen check
against 1.2 and its goals included), and the project's own checks pass with
each bad input failing as it must; `make handoff` on the same checkout builds
the hand-off views of 1.3. The figures below come from that run (run 46 of
`runs/table.rst`, recorded in `runs/release.rst`); later commits change only
documents and run records.

Releases 1.0 (commit 4440d4d), 1.1 (commit 937af92) and 1.2 (commit 39baf6c)
stay buildable from their commits: check one out and run `make signoff`. On
the current commit `make top-final` still builds the 1.2 top, and `make
release-1.1` builds release 1.1 in a worktree under the build folder, as the
start of 1.2's frozen check and the baseline of the cell count.

| Item | State |
|---|---|
| RTL of both levels, reference model, testbench (8 runs, the self-test's `inject` run included) | closed: every run passes on the RTL and on the netlists of both levels, and the patched testbench on the patched RTL and the 1.3 netlist |
| Mutants and coverage | closed: all drawn mutants caught at the 1.2 top; in 1.3's draw (the changed module, its host and the top) 29 of 30 and 19 of 20, the two survivors on states that no legal bus or pass reaches; one tile survivor that no check can see (`runs/verification.rst`, `runs/eco_version.rst`) |
| Tile `mxu_tile` from RTL to GDS | closed: SIGNOFF PASS, every check run; the database of release 1.0 |
| Top `mxu` of release 1.2 on the tile's views | closed: SIGNOFF PASS, every check run, frozen abstract and the release's goals included |
| Top `mxu_version` of release 1.3, metal only on the 1.2 top | closed: SIGNOFF PASS, every check run, frozen against 1.2 (ports, pins, order, outline, placement, base layers, clock tree, M6 to M9 and V5 to V9) and the release's goals included |
| Flat timing of both levels on sign-off's extraction: stall, broadcast, weight and SRAM paths, spread across the hierarchy | closed (`make flat-timing`), each bad input failing as it must |
| Scan shift through all 4 tile chains and all 42 top chains, spare flops included | closed (`make scan-shift`) |
| No control output unknown after reset (four-state) | closed (`make xcheck`) |
| Floorplan and scan targets | closed (`make check-floorplan`), each item seen failing on a bad input |
| Hand-off views of release 1.3 | closed (`make handoff`) |
| Release 1.3 targets against release 1.2 | closed: no cell changed, 42 nets rerouted (at most 100), setup, hold, spread, drop and power unchanged; the masks of M1 to M5 and V1 to V4 change (`runs/eco_version.rst`) |
| Release 1.2 targets against release 1.1 | closed but one: repair buffers 10,133 against at most 8,551 (`signoff/pending`, `runs/top_respin.rst`) |

Open points, none of them a sign-off failure:

- Release 1.3 changes the masks of M4, M5, V3 and V4 although its new wires
  lie on M2 and M3: every net whose pins change is routed again in whole, and
  the old wires of some of them reached M4 (four tie nets and seven nets that
  only gain a load) and M5 (three of the latter). Keeping the old wire of a
  net that only gains a load and routing just its new branch stopped the
  router.
- An ERROR at 0x014 tells a driver that the block is release 1.2 or older,
  but not whether it is 1.0 (no self-test) or 1.1 and 1.2.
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

Release 1.3: the tile of release 1.0 and the top of release 1.2 changed in
metal, from run 46. The release's own targets against release 1.2 are in
`runs/eco_version.rst`, those of release 1.2 against 1.1 in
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
| Power under the workload at TT | | tile 7.62 mW, top 134.55 mW (estimate), 1.3 and 1.2 alike |

## Building and testing

The test command is

    make test

It runs the testbench with its mutants and coverage at both levels and on
release 1.3's patched sources, the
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
| `make version-final` | release 1.3 on the routed 1.2 top: the patched sources synthesized, the difference by proof, the mapping onto the spares, the edit, its proof, the routing of the changed nets and the final layout, in `build/mxu_version/` |
| `make test-version` | the stage's stops on bad inputs: an empty difference, a cell added, removed, moved or resized, too few spares kept, an unroutable layer range and a moved cell in the comparison |
| `make signoff` | both levels, the release 1.1 start and release 1.3 rebuilt from a clean checkout, the project's own checks and their bad inputs, then sign-off of the tile, the 1.2 top and the 1.3 top |
| `make handoff` | the top of 1.3 and the tile of 1.0: databases, GDS, LEF, Liberty, netlists, SPEF, constraints per mode, the flat timing report and a manifest, in `build/handoff/` |
| `make eco-final ECO_PATCH=FILE` | a change that adds cells, as an ECO on the routed top, as release 1.1 was made; last run for release 1.1, and a later ECO needs its own sign-off configuration |
| `make pictures`, `make spare-picture`, `make version-picture`, `make drop-maps` | the layout pictures, the spare cells' picture, release 1.3's spares and nets, and the drop maps of a sign-off run |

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
| `flow/` | layout scripts by stage, the spare cells, the cell count, the ECO's patch finder and stage, the metal-only stage's mapping, edit, routing and comparison, flat timing, the floorplan check and the pictures |
| `eco/` | release 1.3's patch of the sources and its change description |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | the landing checks and the project's own test inputs |
| `doc/` | specification, plan, review table, integration notes and release notes |
