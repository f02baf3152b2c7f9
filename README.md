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

<img src="doc/figures/mxu_wide_1200_layout.png" alt="Top layout of the wide-memory derivative" width="420">

The top's final layout of the wide-memory derivative of release 1.3.2 at
1.2 GHz (run 62 of `runs/table.rst`, commit 2bc1a4e), drawn by `make
pictures` (`flow/picture.tcl`) without the supply mesh and the routing: the
SRAM band along the north edge with the two wide weight SRAMs over their
column pairs, the four north tiles, the spine and the four mirrored south
tiles. The top of release 1.3.1 and 1.3.2 at 1.2 GHz is
`doc/figures/mxu_1200_layout.png` (run 50), the changed nets of release 1.3.2
`doc/figures/mxu_pending_change.png` (run 58). The revised tile's picture is
`doc/figures/mxu_tile_1200_recovered_layout.png` (run 53), the grade's
`doc/figures/mxu_tile_1200_layout.png` (run 49). The pictures of the
1.125 GHz releases are `doc/figures/mxu_layout.png` and `mxu_tile_layout.png`
(release 1.2), `mxu_spare_cells.png`, `mxu_version_change.png` (release 1.3)
and `mxu_inject_eco.png` (release 1.1).

The specification is `doc/interface.rst` (ports, registers, load map,
resets and every case where requests meet), with the plan in `doc/plan.rst`,
the review table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release notes in `doc/release.rst`.

## Status

The current commit is the wide-memory derivative of release 1.3.2 at
1.2 GHz. It holds the weight buffer in two `fakeram7_256x256` instead of four
`fakeram_256x128`, for SoCs whose memory set has no 256x128, with release
1.3.2's function, ports, programming model (`VERSION` reads 0x0000_0103) and
slot; it is told apart by its hard macro and hand-off views. Release 1.3.2's
`PENDING` change is folded into the sources, model and testbench. The levels
are `mxu_tile_1200`, release 1.3.1's tile unchanged, and `mxu_wide_1200`, the
top, each with its configuration in `signoff/`; the top's includes its locked
limits and keeps the abstract of release 1.1 (ports, pins, pin order,
outline). The layout is recorded in `runs/wide_memory.rst`.

The derivative is commit 5f1d28a. `make signoff` on a clean checkout of it,
placed beside the locked limits so that the lock check ran, rebuilt the tile
and the top, ran every project check with its bad inputs, and gave SIGNOFF
PASS for `mxu_tile_1200` and `mxu_wide_1200`; it exited 0 after 57.1 minutes
on 8 threads, and `make handoff` exited 0 (run 63 of `runs/table.rst`,
recorded in `runs/release.rst`). Its top is byte for byte the working build's
of run 62 (commit 2bc1a4e), from which the figures below come, and its tile
byte for byte release 1.3.1's; later commits change only documents and run
records.

Release 1.3.2 at 1.2 GHz stays buildable from commit 615366b, release 1.3.1
at 1.2 GHz from 0e1811f, release 1.3 at 1.2 GHz from 04a069b, and the
1.125 GHz releases from theirs: 1.0 (4440d4d), 1.1 (937af92), 1.2 (39baf6c)
and 1.3 (09b5652). Check one out in a clean checkout and run `make signoff`
and `make handoff`. On the current commit `make release-1.1` builds release
1.1 in a worktree under the build folder, as the start of the top's frozen
abstract and the source of the top's and the tile's pins.

| Item | State |
|---|---|
| RTL of both levels and reference model | closed: release 1.3.2's function, with the weight buffer in two 256x256 SRAMs and the project's own model of the macro |
| Testbench (the locked bench, 10 runs) | closed: every run passes on the sources at 833.33 ps (sign-off) and on the sources, the synthesized and the final netlists at 833.33, 888.89 and 784.31 ps, 90 runs (`make crossing-ratios`, `crossing-ratios-final`) |
| `PENDING` and the status copies within 12 fabric cycles | closed: `PENDING` at most 11.9 from edge A+1, the copies at most 12.0 over those 90 runs (`make status-latency`) |
| Mutants, coverage and proofs | closed: the old `PENDING` term and six handshake mutants fail at all three periods (`make test-crossing-ratios`, in CI); sign-off's draw caught 30 of 30 (20 of 20 in control), no survivor; coverage 99.75% of lines, 99.26% of branches; five proofs on the sources |
| Tile `mxu_tile_1200` | closed: SIGNOFF PASS, byte for byte release 1.3.1's tile |
| Top `mxu_wide_1200` | closed: SIGNOFF PASS, setup +53.9 ps, hold +5.6 ps, drop 1.17%, 132.2 mW |
| Floorplan: wide SRAMs over their column pairs, pin edges on the channels | closed (`make check-floorplan` with its bad inputs); no overflowed gcell along either pin edge at the first global route and all 1,024 data pins reached (`make check-pin-edges`) |
| Tile views of every top stage equal to sign-off's; flow slacks within 2% of the period of sign-off's | closed (`make check-tile-views`, `make check-flow-slack`, each with its bad input) |
| Supply grid against release 1.1 | closed: supply pins and M7 to M9 everywhere (an M7 strap's upper end in the band free), M1 to M6 below the band (`make check-grid`, four bad inputs) |
| Flat timing, scan shift through every chain, four-state run | closed (`make flat-timing`, `scan-shift`, `xcheck`) |
| Hand-off views of the derivative | closed (`make handoff`) |

Open points, none of them a failure of the sign-off command:

- The read outputs of the wide SRAMs carry 494 repair buffers against
  release 1.3.1's 309 on its weight SRAMs' read outputs, since each macro's
  read outputs serve two tile columns from one edge and the placer keeps 216
  of the 512 read registers in the spine (168 in release 1.3.1); the weight
  buses carry 2,114 in all against 2,496. Holding the read registers beside the read
  outputs (run 61) moved the long run onto the read-to-spine bus, 1,279
  buffers there and 33,539 own cells, so the read registers stay with the
  placer (`runs/wide_memory.rst`).
- The top's power (132.2 mW) and its SRAMs' share fall against release
  1.3.2's 139.15 mW mostly because the kit's views give every SRAM the same
  clock energy whatever its width, and the top has seven SRAMs instead of
  nine. This is an artefact of the views, and no saving is claimed for it.
- The top's own share of power (17.95 mW) has no figure of sign-off's, so it
  is taken from `make count-cells` rather than a goal.
- The top's hold margin at FF is 5.6 ps on sign-off's extraction, from a
  weight read register to its spine register.
- The grid comparison leaves free the upper end of an M7 strap in the SRAM
  band, where the grid generator trims ten straps by 1.076 um after the
  weight SRAMs moved; the plan had M7 equal everywhere.
- Sign-off reads the frozen check's start with the configuration's macros, so
  the configuration names release 1.1's `fakeram_256x128` by its LEF, though
  the derivative places none.
- The `group_bound` proof rests on a premise that is checked in simulation
  only (`runs/verification.rst`).
- The proof of `no_stall_after_scale_write` on the top's sources, which would
  show the tile's survivor equivalent, was not decided in 23 minutes; the
  tile's survivor (the stall term of the scale and bias write enable) stays.
- Two handshake mutants change no port in simulation (the start acceptance
  without its reset term at every period, the status acknowledge pulse at
  833.33 and 888.89 ps in the netlist), and are caught only by checks bound
  to the handshakes in the sources' runs.
- While activation beats are written during a pass, the acceptance edge is
  bounded rather than known, and the bench never makes edges of the two
  clocks coincide, so the specification's rule for that case is not run.
- The workload's power test in the tile's placement and repair saves
  0.052 mW by sign-off but costs 0.138 mW once glitches count, so its gain is
  not claimed; it stays, since the tile missed the setup goal without it.
- The accumulators' upper bytes clock while they hold; a gate of their own
  would save up to about 0.3 mW but needs an RTL change to the tile.
- The tile's setup margin is 21.6 ps and its worst clock slew 43.7 ps at TT
  (limit 60 ps); its insertion delay is within 4.0 ps of the grade's.
- The SRAMs have typical-only timing views and no layout. Every path that
  touches them, and the power and drop figures, are estimates, and the SRAMs
  are black boxes in DRC and LVS. No figure is specified for the 256x256's
  power; the locked limits give it twice the 256x128's.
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
- The self-test's injection lies after the queue and the pixel select, so it
  covers the compare, the count, the pulse and the log, not the predicted
  sums' storage.
- An ERROR at 0x014 tells a driver that the block is release 1.2 or older,
  but not whether it is 1.0 (no self-test) or 1.1 and 1.2.
- The metal-only stage stays in the Makefile for a later change, with its
  checks on bad inputs, but no change uses it on the derivative.

## Targets and results

The wide-memory derivative, from run 62 of `runs/table.rst` (commit 2bc1a4e),
against release 1.3.2 at 1.2 GHz (run 59, and run 56 for its layout figures).
The tile's figures are release 1.3.1's.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833.33 ps (1.2 GHz), setup at least +15 ps | met: setup +21.6 ps (tile), +53.9 ps (top, +32.5 in 1.3.2); hold +11.2 ps, +5.6 ps (+4.2) |
| Fabric clock | 1,666.67 ps (600 MHz) | met, in the same runs |
| Throughput | at least 64 MACs per cycle per pixel | 256 MACs per cycle at 4 pixels; 250.8 over four passes with streamed activations |
| Pixels per tile | 3 or 4 | 4 |
| Fault after a group's last output | at most 7 cycles | 6, self-test passes included |
| Core-side change shown on the fabric side | within 12 fabric cycles | copies within 12.0; `PENDING` within 11.9 of the core edge after the acceptance |
| Tile power at TT under the workload | at most 8.07 mW | 7.61 mW |
| Top power at TT under the workload | at most 142.8 mW, own share at most 19.25 mW | 132.2 mW (139.15 in 1.3.2; the SRAMs' share falls with their count, an artefact of the views), own share 17.95 mW (18.33) |
| Ports, pins, pin order and outline | release 1.3.2's | equal, by sign-off's frozen check against release 1.1's start |
| Top arrangement | two rows of four tiles, spine, SRAMs north | as release 1.3.2, each wide weight SRAM over its column pair |
| Channels between tiles | at most 10 um | 6.0 um |
| Layers | M1-M6 in tiles, M1-M7 at the top, M8-M9 power | as planned |
| SLVT share | at most 25% of cells at each level | 9.4% (tile), 12.2% (top) |
| Core-clock skew across the hierarchy | within 100 ps | 70.44 ps at SS, 52.84 ps at FF, with the seven SRAM clock pins, on sign-off's extraction (68.75 and 43.13 in 1.3.2) |
| Static IR drop | within 2% per rail (0.5% tile, 1.5% top) | tile 0.30% (VDD) and 0.35% (VSS), top 1.11% (VDD) and 1.17% (VSS) |
| Cells | the top's own no more than release 1.3.1's 32,346 | 32,332 (`runs/wide_memory.rst`) |

## Building and testing

The test command is

    make test

It runs sign-off's testbench, mutant and coverage checks at both levels; on
the sources, the bench at 833.33, 888.89 and 784.31 ps with the checks bound
to the host's handshakes and status snapshot, the handshake mutants and the
old `PENDING` term at all three periods, the status latency summary on its
good and bad inputs, and the proofs of the equivalent mutants with their bad
inputs; the tile's layout to its views with its equivalence proof and the
check that synthesis put in no clock gates (with its bad input); the top's
placement on those views (which builds release 1.1 from its commit, for the
pins), the scan reorder's case and its bad copies, and the early sign-off of
both levels; the bench and the handshake mutants on the synthesized
netlists; and the floorplan check of both routed levels with its bad inputs.
The bench's runs on the final netlists, the status latency summary of all
runs and every other project check run only in `make signoff`. Independent
steps run side by side, each printing its log when it ends. `.ci/run`
installs what it needs and calls it; on this machine it took 707 s on a
clean checkout of 2bc1a4e. The checkout needs the history back to release
1.1 (commit 937af92), since make builds that release in a worktree and takes
the tile's power test sources from release 1.3.2's commit.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan, spare cells and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing, the tile's threshold recovery and its tree balanced and brought back to the grade's insertion delay, the top's last hold repair on sign-off's extraction, fill, GDS, netlist and views; the top is laid out on the tile's own views |
| `make release-1.1` | release 1.1 built from its commit in a worktree under `build/release-1.1` |
| `make flat-timing` | flat timing of both levels at the slow and fast corners on sign-off's extraction (stall, broadcast, weight and SRAM paths, and the core-clock spread with the SRAM clock pins), with a report for hand-off |
| `make check-floorplan` | the floorplan targets of both levels, the derivative's SRAM placement among them |
| `make check-grid` | the supply pins and power grid of both levels against release 1.1's, the top's M1 to M6 below the SRAM band |
| `make check-tile-views`, `make check-flow-slack` | every top stage's tile views against sign-off's by checksum; the flow's final slacks against sign-off's |
| `make check-pin-edges` | the first global route's overflow along the wide SRAMs' pin edges, and a routed wire on each of their data pins |
| `make crossing-ratios`, `make crossing-ratios-final`, `make test-crossing-ratios` | the bench at 833.33, 888.89 and 784.31 ps on the sources and the synthesized or final netlists, and the handshake mutants and the old `PENDING` term at their periods |
| `make status-latency`, `make test-status-latency` | the largest status latency of every field over the bench's runs, failing on each late `PENDING` and each figure over 12 fabric cycles, and the summary's good and bad inputs |
| `make proofs`, `make test-proofs`, `make proof-stall-after-scale-write` | the proofs on the sources and their bad inputs; the last is undecided and stands outside `make signoff` |
| `make path-groups` | the tile's endpoints grouped by the logic in front of them, with each group's worst setup slack |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-shift` | every chain of both levels traced and shifted on the final netlists |
| `make count-cells` | the top's cells by origin and the weight buses' repair buffers by bus beside release 1.3.1's (`COUNT_REFERENCE`), with its own power by group where `COUNT_POWER_RUN` names a sign-off run |
| `make check-insertion`, `make check-clock-gates` | the tile's insertion delay against the grade's tile, and no clock gate of synthesis's or layout's own, each with its bad input (`test-...`) |
| `make power-breakdown`, `make register-activity`, `make tile-toggles` | the tile's power by kind, class, unit and register group from its sign-off run; the first tile's register groups through the workload; the tile's transitions by unit with and without delays |
| `make signoff` | the tile, the top and the release 1.1 start rebuilt from a clean checkout, the project's own checks and their bad inputs, then sign-off of the tile, its power breakdown and toggle count, sign-off of the top, and the flow's slacks against sign-off's |
| `make handoff` | the derivative's top and release 1.3.1's tile: databases, GDS, LEF, Liberty, netlists, SPEF, constraints per mode, the flat timing report and a manifest naming each file's release, in `build/handoff/` |
| `make metal-final METAL_PATCH=FILE METAL_CHANGE=FILE METAL_CONFIG=FILE`, `make test-metal` | a later change in metal alone on the spares of the routed top, with its proofs, and the stage's stops on bad inputs |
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
| `tb/` | the self-checking top-level testbench, its status checker and the checks bound to the handshakes |
| `constraints/` | one SDC per level, with the mode from `SIGNOFF_MODE` and the core period from one variable |
| `flow/` | layout scripts by stage (the tile's threshold recovery and clock trim among them), the spare cells, the cell count, the power breakdown, the insertion-delay measure and comparison, the SDF for the toggle count, the ECO's patch finder and stage, the metal-only stage's mapping, edit, routing and comparison, flat timing, the floorplan, grid, tile-view, flow-slack and pin-edge checks and the pictures |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | the landing checks, the bench's runs at the three clock ratios with their mutants and the status latency summary, the proofs (`tests/proofs/`), the power measures' benches and summary (`tests/power/`) and the project's own test inputs |
| `doc/` | specification, plan, review table, integration notes and release notes |
