# Hamal-MXU

Hamal-MXU is a checksum-verified INT8 convolution engine for a safety NPU,
hardened in ASAP7 at 1.125 GHz and, as a second speed grade, at 1.2 GHz
(SS, 0.63 V, 100 C). Every core cycle it
performs 256 multiply-accumulates (64 output channels by 4 pixels), requantizes
each result with a per-channel scale and bias and a per-layer shift, and
checks every pixel against a checksum predicted from the same activations. A
mismatch raises `fault` within 7 cycles of the group's last output. The block
is two levels: the tile `mxu_tile`, hardened once and placed eight times, and
the top `mxu`, which holds the SRAMs (nine in the releases, seven in the
wide-memory derivative), the feeders, the checker, the load
port, the output stream, an AHB-Lite slave and a 288-bit fabric link that
crosses the die.

<img src="doc/figures/mxu_wide_1200_layout.png" alt="Top layout of the wide-memory derivative" width="420">

The top's final layout of the wide-memory derivative with the load port's
reset repaired (run 73 of `runs/table.rst`), drawn by `make pictures`
(`flow/picture.tcl`) without the supply mesh and the routing: the SRAM band
along the north edge with the two wide weight SRAMs over their column pairs,
the four north tiles, the spine and the four mirrored south tiles. The area
recovery's layout before the repair is
`doc/figures/mxu_wide_1200_recovered_layout.png` (run 64), and
`doc/figures/mxu_wide_1200_recovery.png` marks where the 4,600 repair
buffers that its recovery took out stood (`make recovery-picture`). The
derivative as first released is
`doc/figures/mxu_wide_1200_released_layout.png` (run 62). The top of release
1.3.1 and 1.3.2 at 1.2 GHz is `doc/figures/mxu_1200_layout.png` (run 50), the
changed nets of release 1.3.2 `doc/figures/mxu_pending_change.png` (run 58).
The revised tile's picture is `doc/figures/mxu_tile_1200_recovered_layout.png`
(run 53), the grade's `doc/figures/mxu_tile_1200_layout.png` (run 49). The
pictures of the 1.125 GHz releases are `doc/figures/mxu_layout.png` and
`mxu_tile_layout.png` (release 1.2), `mxu_spare_cells.png`,
`mxu_version_change.png` (release 1.3) and `mxu_inject_eco.png` (release
1.1).

The specification is `doc/interface.rst` (ports, registers, load map,
resets and every case where requests meet), with the plan in `doc/plan.rst`,
the review table in `doc/design_review.rst`, the integration notes in
`doc/integration.rst` and the release notes in `doc/release.rst`.

## Status

The current commit is the load port's reset repair in the wide-memory
derivative of release 1.3.2 at 1.2 GHz, with the area recovery in its top.
The derivative holds the weight buffer in two `fakeram7_256x256` instead of
four `fakeram_256x128`, for SoCs whose memory set has no 256x128, with
release 1.3.2's function, ports, programming model (`VERSION` reads
0x0000_0103) and slot. The repair holds `ld_ready` low at the first edge
that a core reset holds, where a beat was accepted and then lost, and lays
the top out again from the changed sources with the same flow, tile,
floorplan and locked limits. The levels are `mxu_tile_1200`, release
1.3.1's tile unchanged, and `mxu_wide_1200`, the top, each with its
configuration in `signoff/`. The fault, the bench's new checks and the
layout are recorded in `runs/load_port_reset.rst`.

The top's layout is run 73, which gave SIGNOFF PASS for `mxu_tile_1200` and
`mxu_wide_1200` in its working build (the run that recorded
`runs/signoff.csv`), with every project check and its bad inputs passing.
The release commit is 040c89b. `make signoff` and `make handoff` on a
clean checkout of it, placed beside the locked limits so that the lock check
ran, rebuilt the same top byte for byte and the tile byte for byte release
1.3.1's, ran every project check with its bad inputs, gave SIGNOFF PASS for
`mxu_tile_1200` and `mxu_wide_1200` with the lock and the record compared,
and exited 0 after 74.4 and 2.0 minutes (run 74, `runs/release.rst`).
Later commits change only documents and run records. The figures below come
from runs 73 and 74.

The area recovery without the repair stays buildable from commit 61a2ee6,
the derivative as first released from 5f1d28a, release 1.3.2 at 1.2 GHz
from 615366b, release 1.3.1 at 1.2 GHz from 0e1811f, release 1.3 at 1.2 GHz
from 04a069b, and the 1.125 GHz releases from theirs: 1.0 (4440d4d), 1.1
(937af92), 1.2 (39baf6c) and 1.3 (09b5652). Check one out in a clean
checkout and run `make signoff` and `make handoff`. On the current commit
`make release-1.1` builds release 1.1 in a worktree under the build folder,
as the start of the top's frozen abstract and the source of the top's and
the tile's pins. The ECO and metal-only stages (`make eco-final`, `make
metal-final`) stay in the Makefile, outside `make signoff` and CI; release
1.1's ECO runs at 937af92 and release 1.3.2's metal change at 615366b.

| Item | State |
|---|---|
| RTL of both levels and reference model | closed: release 1.3.2's function with the weight buffer in two 256x256 SRAMs, and `ld_ready` low at every edge that a core reset holds |
| Testbench (11 runs) | closed: every run passes on the sources at 833.33 ps (sign-off) and on the sources, the synthesized and the final netlists at 833.33, 888.89 and 784.31 ps, 99 runs (`make crossing-ratios`, `crossing-ratios-final`); the load port is checked at every held edge |
| Mutants, coverage and proofs | closed: sign-off's draw caught 30 of 30 (20 of 20 in control); coverage 99.75% of lines, 99.26% of branches; five proofs on the sources; the hand mutant of the unmasked `ld_ready` fails at all three periods |
| Tile `mxu_tile_1200` | closed: SIGNOFF PASS (runs 73 and 74), byte for byte release 1.3.1's tile |
| Top `mxu_wide_1200` | closed: SIGNOFF PASS (runs 73 and 74), setup +49.2 ps, hold +5.41 ps, drop 1.06% and 1.21%, 130.51 mW |
| Cells: the top's own at most 29,100 in 4,530 µm², repair, hold and rebuilt cells at most 9,140 | closed: 26,802 cells in 4,316.1 µm², 6,797 repair, hold and rebuilt cells (`make count-cells`) |
| Weight buses: read outputs and read-to-spine at most 629 | closed: 277 (132 and 145), 740 on all weight buses against release 1.3.1's 2,496 |
| Power: the top's own share at most 17.05 mW, the top at most 132.18 mW | closed: 15.79 mW and 130.51 mW |
| Floorplan, grid, pin edges, tile views, flow slack, flat timing, scan shift, four-state run | closed (`make check-floorplan`, `check-grid`, `check-pin-edges`, `check-tile-views`, `check-flow-slack`, `flat-timing`, `scan-shift`, `xcheck`) |
| Hand-off views of the revision | closed (`make handoff`) |

Open points, none of them a failure of the sign-off command:

- The recovery also takes out buffers that the router's load repair gave to
  nets over the tiles and SRAMs for sharper edges against switching
  neighbours. It keeps every load's slew under 200 ps (the cells' limit is
  320 ps), but sign-off has no crosstalk analysis to judge those nets.
- The derivative as released missed its own per-bus bound on the read
  outputs, 494 repair buffers against release 1.3.1's 309, since each wide
  macro drives its 256 read outputs from one edge to read registers that the
  placer keeps in the spine. That bound is replaced by the read outputs and
  the read-to-spine bus together, at most 629 (723 in run 62), which the
  area recovery met with 251 and the repaired layout meets with 277.
- The top's hold margin at FF is 5.41 ps on sign-off's extraction, in the
  predictor (`u_predictor.tail[157]`); the area recovery's layout had
  4.45 ps. 751 of run 62's hold cells lie on the weight read-to-spine bus,
  whose two register groups sit behind two clock gates with subtrees of
  their own, and neither lever that moved a clock arrival gained
  (`runs/area_recovery.rst`).
- One end of the repaired layout lost 19.2 ps of hold between the routes'
  estimate and the routed wires, more than the 12 ps margin of the repair
  before routing. The flow now judges hold after the repair on the routed
  layout, which padded it, rather than at the routed step before it.
- In the area recovery the repair buffers' power fell by 1.88 mW, and
  0.39 mW of it came back in the logic and registers behind them and 0.32 mW
  in the SRAMs' views, whose inputs saw slower edges.
- The growth of the derivative's rebuilt logic against release 1.3.1 (777 to
  956 in the area recovery, 1,001 in the repaired layout, in the predictor
  and checker) was located but its cause not traced.
- `ld_ready` is now the AND of two registers, the ready register and the
  synchronized core reset, rather than one register. No input reaches it.
- The bench's status model leaves an acceptance uncertain where the
  specification allows the count to be one higher and load beats arrive, and
  does not time `PENDING` for it (about 110 such falls in each `crossings`
  run at 888.89 ps). Which of the two counts is the base at a coincident edge
  is the model's reading of the specification.
- On seeds 23, 33 and 38 of `crossings` at 888.89 ps, run once and not in the
  run list, the status latency summary reads 12.3 to 12.8 fabric cycles on
  the pass-end fields, since no read falls at the deadline's edge and the
  figure is an upper bound; the reads themselves pass.
- A layout step that fails leaves its database behind, so a later `make` in
  the same build folder goes on from it. `make signoff` starts from an empty
  folder and is not affected.
- The top's power and its SRAMs' share fall against release 1.3.2's
  139.15 mW mostly because the kit's views give every SRAM the same clock
  energy whatever its width, and the top has seven SRAMs instead of nine. No
  saving is claimed for it.
- The top's own share of power has no figure of sign-off's, so it is taken
  from `make count-cells` rather than a goal.
- The grid comparison leaves free the upper end of an M7 strap in the SRAM
  band, where the grid generator trims ten straps by 1.076 um after the
  weight SRAMs moved.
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

The load port's reset repair, from run 73 of `runs/table.rst` (its sign-off
run in the working build) and run 74 (the clean checkout of the release
commit 040c89b, which rebuilt the same layout), against the area recovery
(run 64). The tile's
figures are release 1.3.1's.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833.33 ps (1.2 GHz), setup at least +15 ps, hold met in every mode and corner | met: setup +21.6 ps (tile), +49.2 ps (top, +44.1 in run 64); hold +11.2 ps, +5.41 ps (+4.45) |
| Fabric clock | 1,666.67 ps (600 MHz) | met, in the same runs |
| The top's own cells and their area | at most 29,100 and 4,530 µm² | 26,802 and 4,316.1 µm² (27,762 and 4,393.9) |
| Repair buffers, hold cells and rebuilt cells together | at most 9,140 | 6,797 (7,801): 3,851 repair buffers, 1,945 hold cells, 1,001 rebuilt |
| Weight buses' repair buffers | no more than release 1.3.1's, read outputs and read-to-spine together at most 629 | 740 in all (2,496); 277 (251) |
| The top's own power at TT under the workload | at most 17.05 mW | 15.79 mW (16.48) |
| Top power at TT under the workload | at most 132.18 mW | 130.51 mW (131.03) |
| Flow's final slacks against sign-off's | within 2% of the period | setup 47.1 against 49.2 ps, hold 7.4 against 5.41 ps |
| Core-clock spread across the hierarchy | within 100 ps at SS and FF, with the seven SRAM clock pins | 73.94 ps at SS, 59.80 ps at FF (72.96, 62.26) |
| SLVT share | at most 25% | 11.8% of the top's cells but spares (11.0% in run 64), 9.4% (tile) |
| Static IR drop | within 1.5% per rail at the top | 1.06% (VDD), 1.21% (VSS) |
| Global routing and detailed routing | no overflow, no router violation | no overflow (3 gcell edges over the router's reserve after global routing, 1 after the recovery), 0 violations |
| Flat timing of the stall, broadcast and weight paths | met at SS and FF | met (weight hold at FF +7.9 ps, the worst section) |
| Throughput, fault latency, status transfer | as release 1.3.2 | unchanged: 256 MACs per cycle at 4 pixels, fault within 6 cycles, copies within 12.0 fabric cycles |
| Load port in a core reset | no beat accepted at an edge that the reset holds | met: `load_resets` offers a beat at the first held edge in 40 falls, none accepted; the bench checks every held edge in every run |
| Ports, pins, pin order and outline | release 1.3.2's | equal, by sign-off's frozen check against release 1.1's start |

## Building and testing

The test command is

    make test

It runs sign-off's testbench, mutant and coverage checks at both levels; on
the sources, the bench at 833.33, 888.89 and 784.31 ps with the checks bound
to the host's handshakes and status snapshot, the handshake mutants, the
old `PENDING` term and the load port's unmasked ready at all three periods, the status latency summary on its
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
installs what it needs and calls it; on this machine it took 919 s (18
checks passed) on a clean checkout of 6006fad, with an empty environment
but for `PATH` and an empty home folder. The checkout needs the history back to release
1.1 (commit 937af92), since make builds that release in a worktree and takes
the tile's power test sources from release 1.3.2's commit.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan, spare cells and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing, the tile's threshold recovery and its tree balanced and brought back to the grade's insertion delay, the top's buffer recovery after global routing and its last hold repair on sign-off's extraction, fill, GDS, netlist and views; the top is laid out on the tile's own views |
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
| `make measure-repairs`, `make setup-offsets` | the top's repair cells by origin, group, inserting stage, sign-off slack, wires and power, from a sign-off run (`MEASURE_SIGNOFF_RUN`); each repair stage's endpoint slacks against sign-off's |
| `make count-cells` | the top's cells by origin and the weight buses' repair buffers by bus beside release 1.3.1's (`COUNT_REFERENCE`), with its own power by group where `COUNT_POWER_RUN` names a sign-off run |
| `make check-insertion`, `make check-clock-gates` | the tile's insertion delay against the grade's tile, and no clock gate of synthesis's or layout's own, each with its bad input (`test-...`) |
| `make power-breakdown`, `make register-activity`, `make tile-toggles` | the tile's power by kind, class, unit and register group from its sign-off run; the first tile's register groups through the workload; the tile's transitions by unit with and without delays |
| `make signoff` | the tile, the top and the release 1.1 start rebuilt from a clean checkout, the project's own checks and their bad inputs, then sign-off of the tile, its power breakdown and toggle count, sign-off of the top, and the flow's slacks against sign-off's |
| `make handoff` | the derivative's top and release 1.3.1's tile: databases, GDS, LEF, Liberty, netlists, SPEF, constraints per mode, the flat timing report and a manifest naming each file's release, in `build/handoff/` |
| `make metal-final METAL_PATCH=FILE METAL_CHANGE=FILE METAL_CONFIG=FILE`, `make test-metal` | a later change in metal alone on the spares of the routed top, with its proofs, and the stage's stops on bad inputs |
| `make eco-final ECO_PATCH=FILE` | a change that adds cells, as an ECO on the routed top, as release 1.1 was made |
| `make pictures`, `make recovery-picture`, `make spare-picture`, `make drop-maps` | the layout pictures, the removed buffers marked on the final top, the spare cells' picture and the drop maps of a sign-off run |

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
| `flow/` | layout scripts by stage (the tile's threshold recovery and clock trim and the top's buffer recovery among them), the repair-cell measure, the stage offsets, the spare cells, the cell count, the power breakdown, the insertion-delay measure and comparison, the SDF for the toggle count, the ECO's patch finder and stage, the metal-only stage's mapping, edit, routing and comparison, flat timing, the floorplan, grid, tile-view, flow-slack and pin-edge checks and the pictures |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | the landing checks, the bench's runs at the three clock ratios with their mutants and the status latency summary, the proofs (`tests/proofs/`), the power measures' benches and summary (`tests/power/`) and the project's own test inputs |
| `doc/` | specification, plan, review table, integration notes and release notes |
