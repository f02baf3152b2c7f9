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

The top's final layout of the 1.2 GHz grade (run 50 of `runs/table.rst`, kept
byte for byte in release 1.3.1 at 1.2 GHz), drawn by `make pictures`
(`flow/picture.tcl`) without the supply mesh and the routing: the SRAM band
along the north edge, the four north tiles, the spine and the four mirrored
south tiles; release 1.3.2 changes only the metal of 26 nets in the host
cluster, drawn in `doc/figures/mxu_pending_change.png` (run 58). The revised
tile's picture is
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

The current commit is release 1.3.2 at 1.2 GHz. It makes `PENDING` fall with
the first status copy that shows an accepted pass, within the status
transfer's 12 fabric cycles, and changes nothing else: the tile, the levels'
names, the programming model (`VERSION` reads 0x0000_0103), the outline, the
pins and the grid are those of release 1.3.1 at 1.2 GHz. The change is made
in metal alone on the host cluster's spare cells of the routed release 1.3.1
top (`runs/eco_pending.rst`). The sources, scripts and testbench of release
1.3.1 stay as they are, so make rebuilds that top, and the RTL, model and
bench change is the patch `eco/pending.patch`, which make applies to a copy.
The levels are `mxu_tile_1200` (the tile of 1.3.1), `mxu_1200` (the release
1.3.1 top, the change's start) and `mxu_1200_pending` (the changed top), each
with its configuration in `signoff/`; the last includes `mxu_1200`'s locked
limits and holds the changed top to the frozen 1.3.1 top.

Release 1.3.2 at 1.2 GHz is commit 615366b. `make signoff` on a clean
checkout of it, placed beside the locked limits so that the lock check ran,
rebuilt the tile, the release 1.3.1 top and the change, ran every project
check with its bad inputs, and gave SIGNOFF PASS for `mxu_tile_1200`,
`mxu_1200` and `mxu_1200_pending`; it exited 0 after 77.9 minutes on 8
threads, and `make handoff` exited 0. The figures below come from that run
(run 59 of `runs/table.rst`, recorded in `runs/release.rst`), whose changed
top is byte for byte the stage's build of run 58; later commits change only
documents and run records.

Release 1.3.1 at 1.2 GHz is built on this commit as the change's start (`make
top-final`), and its testbench revision is commit 18a47ae. Release 1.3 at
1.2 GHz stays buildable from commit 04a069b, and the 1.125 GHz releases from
theirs: 1.0 (4440d4d), 1.1 (937af92), 1.2 (39baf6c) and 1.3 (09b5652). Check
one out in a clean checkout and run `make signoff` and `make handoff`. On the
current commit `make release-1.1` builds release 1.1 in a worktree under the
build folder, as the start of the top's frozen abstract and the source of the
top's and the tile's pins, and `make grade-tile` builds the grade's tile.

| Item | State |
|---|---|
| RTL of both levels and reference model | closed: release 1.3.1's, with the patch of release 1.3.2 for the host's start handshake and status mark |
| `PENDING` within 12 fabric cycles of the core edge after the acceptance | closed: largest 11.9 over the patched bench's 60 runs of the sources and the final netlist at 833.33, 888.89 and 784.31 ps, directed case 11.92 at 888.89 ps (`make status-latency-pending`); release 1.3.1's own runs fail the summary, as they must |
| Testbench (10 runs in the patch; the repository's `tb/` is the revision's) | closed: every run passes on the patched sources and the changed top's netlists at 833.33 ps (sign-off) and at all three periods (`make pending-ratios`) |
| Mutants, coverage and proofs | closed: the old `PENDING` term and six handshake mutants fail under the patched bench at all three periods (`make test-pending-mutants`); 28 of 30 drawn mutants caught by sign-off's bench, the survivors covered by a bound check and three proofs (`make pending-proofs`); coverage 99.75% of lines, 99.26% of branches |
| Tile `mxu_tile_1200` | closed: SIGNOFF PASS, release 1.3.1's tile |
| Top `mxu_1200` of release 1.3.1 | closed: SIGNOFF PASS, the change's start |
| Changed top `mxu_1200_pending` | closed: SIGNOFF PASS, no cell added, removed, moved or resized, 26 nets rerouted on M1 to M4 and V1 to V3, setup +32.5 ps and hold +4.2 ps as before |
| Proof of the change | closed: the patched sources against their synthesis, and the edited and the final netlist against that synthesis register by register (`make metal-final`), a hold loop without its inverter failing as it must |
| The stage's stops on bad inputs | closed (`make test-metal`): an empty difference, a cell added, removed, moved or resized, a share of a kind not kept, a register left out of the description, a route on one layer, a moved cell in the comparison, a hold loop without its inverter, an abstract with a moved pin |
| Flat timing, scan shift through every chain, four-state run and floorplan check of the changed top | closed (`make metal-flat-timing`, `metal-scan-shift`, `metal-xcheck`, `metal-check-floorplan`) |
| Hand-off views of release 1.3.2 | closed (`make handoff`) |

Open points, none of them a failure of the sign-off command:

- Sign-off's mutant figure of the changed top counts four survivors of the
  draw in the changed modules; one is caught by the check bound to the
  snapshot, which only the sources' runs have, and three are shown
  equivalent by proofs, one of which rests on a premise that is checked in
  simulation only (`runs/verification.rst`).
- The metal-only stage reroutes each changed net whole on M2 and M3, so M4
  and V3 change where a changed net or tie net ran on M4.
- The repository's `tb/` is the locked bench of the revision, which under
  release 1.3.1's sources still prints the old `PENDING` misses
  (`make status-latency`); the patched bench is the release's.
- The proof of `no_stall_after_scale_write` on the top's sources, which would
  show the tile's survivor equivalent, was not decided in 23 minutes.
- Two handshake mutants change no port in simulation (the start acceptance
  without its reset term at every period, the status acknowledge pulse at
  833.33 and 888.89 ps), and are caught there only by checks bound to the
  handshakes in the sources' runs, which no netlist run has.
- While activation beats are written during a pass, the acceptance edge is
  bounded rather than known, and the bench never makes edges of the two
  clocks coincide, so the specification's rule for that case is not run.
- The workload's power test in the tile's placement and repair saves
  0.052 mW by sign-off but costs 0.138 mW once glitches count, so its gain is
  not claimed; it stays, since the tile missed the setup goal without it.
- The accumulators' upper bytes clock while they hold (one word's upper byte
  changes in 6.9% of its clocked cycles); a gate of their own would save up
  to about 0.3 mW but needs the adder's carry ahead of the gate's clock and
  an RTL change, which this revision does not make.
- The tile's setup margin fell from 34.4 to 21.6 ps and its worst clock slew
  rose from 27.1 to 43.7 ps at TT (limit 60 ps); the tile's insertion delay
  is within 4.0 ps of the grade's, against a bound of 5 ps.
- The top's own share of power (18.33 mW) has no figure of sign-off's, so it
  is taken from `make count-cells` rather than a goal.
- The top's hold margin at FF is 4.2 ps on sign-off's extraction, as in the
  grade, between two of the top's own registers.
- The 20% tile-port share leaves 16.7 ps outside a tile input at 833.33 ps,
  and the stall path's top part exceeds its share; the flat timing judges the
  stall path whole (+162.7 ps at SS, 39 ps less than the grade, since the
  revised tile clocks its gates earlier).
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
  enable), and no check can see it; its proof is undecided (above).
- The self-test's injection lies after the queue and the pixel select, so it
  covers the compare, the count, the pulse and the log, not the predicted
  sums' storage.
- An ERROR at 0x014 tells a driver that the block is release 1.2 or older,
  but not whether it is 1.0 (no self-test) or 1.1 and 1.2.
- Release 1.3's metal-only change at 1.125 GHz changed the masks of M4, M5,
  V3 and V4 although its new wires lie on M2 and M3 (`runs/eco_version.rst`).

## Targets and results

Release 1.3.2 at 1.2 GHz, from run 59 of `runs/table.rst` (commit 615366b). The tile's figures and
the top's power and layout figures equal release 1.3.1's (run 56); the
release's own targets stand in `doc/release.rst` and `runs/eco_pending.rst`.

| Target | Specification | Measured |
|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 833.33 ps (1.2 GHz), setup at least +15 ps | met: setup +21.6 ps (tile), +32.5 ps (top); hold +11.2 ps, +4.2 ps |
| Fabric clock | 1,666.67 ps (600 MHz) | met, in the same runs |
| Throughput | at least 64 MACs per cycle per pixel | 256 MACs per cycle at 4 pixels; 250.8 over four passes with streamed activations |
| Pixels per tile | 3 or 4 | 4 |
| Fault after a group's last output | at most 7 cycles | 6, self-test passes included |
| Core-side change shown on the fabric side | within 12 fabric cycles | copies of `STATUS`, `FAULT_COUNT` and `FAULT_GROUP` within 12.0 (the bench's first read that proves it); `PENDING` within 11.9 of the core edge after the acceptance |
| Tile power at TT under the workload | at most 8.07 mW (6.72 pJ per core cycle) | 7.61 mW (6.34 pJ), 10.3% below the grade's 8.49 mW |
| Top power at TT under the workload | at most 142.8 mW, own share at most 18.33 mW | 139.15 mW (116.0 pJ), own share 18.33 mW |
| Tile outline and cell area | release 1.3's, 45.79 x 89.64 um; area at most the grade's 2,390.8 um2 | as released; 2,337.3 um2, 61.9% of the core |
| Tile insertion delay | within 5 ps of the grade's tile, mean and spread at SS and FF | within 4.0 ps |
| Top arrangement | two rows of four tiles, spine, SRAMs north | the grade's layout, spine 34.8 um |
| Channels between tiles | at most 10 um | 6.0 um |
| Layers | M1-M6 in tiles, M1-M7 at the top, M8-M9 power | as planned |
| SLVT share | at most 25% of cells at each level | 7.4% (tile), 10.1% (top) |
| Core-clock skew across the hierarchy | within 100 ps | 68.75 ps at SS, 43.13 ps at FF, with the SRAMs' clock pins, on sign-off's extraction |
| Static IR drop | within 2% per rail (0.5% tile, 1.5% top) | tile 0.30% (VDD) and 0.35% (VSS), top 1.19% (VDD) and 1.27% (VSS) |
| Cells | about 226,000 (estimate) | 13,062 synthesized in each tile and 32,346 of the top's own (`runs/cells_release_1_3_1.rst`) |

## Building and testing

The test command is

    make test

It runs the testbench with its mutants and coverage at both levels of the
grade and on the patched sources of release 1.3.2, the patched bench at all
three periods with the old `PENDING` term, the handshake mutants and the
proofs of the change's equivalent mutants, the tile's layout through placement with its equivalence proof and
the check that synthesis put in no clock gates (with its bad input), the
top's placement (which builds release 1.1 and the grade's tile from their
commits, for the pins and the tile's views), the
scan reorder's case and its bad copies, the bench at 15/8 and 17/8 of the
fabric clock on the sources and the synthesized netlists, the status latency
summary on its good and bad input, the five handshake mutants on the sources
at all three periods, the early sign-off of both levels and the floorplan
check with its bad inputs. The bench's runs on the final netlists at 15/8 and
17/8, the status latency summary of all runs, the proofs of release 1.3.1
and the metal-only change itself run only in `make signoff`. Independent
steps run side by side, each printing its log when it ends.
`.ci/run` installs what it needs and calls it. The checkout needs the history
back to release 1.1 (commit 937af92), since make builds that release and
the grade's tile (commit 04a069b) in worktrees.

Other targets:

| Target | Result |
|---|---|
| `make tile-place`, `make top-place` | synthesis, floorplan, power grid, scan, spare cells and placement of a level |
| `make tile-final`, `make top-final` | clock tree, routing, the tile's threshold recovery and its tree balanced and brought back to the grade's insertion delay, the top's last hold repair on sign-off's extraction, fill, GDS, netlist and views; the top is laid out on the grade's tile |
| `make release-1.1` | release 1.1 built from its commit in a worktree under `build/release-1.1` |
| `make flat-timing` | flat timing of both levels at the slow and fast corners on sign-off's extraction, with a report for hand-off |
| `make check-grid` | the supply pins and power grid of both levels against release 1.1's |
| `make crossing-ratios`, `make crossing-ratios-final`, `make test-crossing-ratios` | the bench at 888.89 and 784.31 ps on the sources and the synthesized or final netlists, and the handshake mutants at all three periods |
| `make status-latency`, `make test-status-latency` | the largest status latency of every field over the bench's runs at the three periods, failing on each miss of 12 fabric cycles, and the summary's good and bad input |
| `make proofs`, `make test-proofs`, `make proof-stall-after-scale-write` | the proofs on the sources and their bad inputs; the last is undecided and stands outside `make signoff` |
| `make path-groups` | the tile's endpoints grouped by the logic in front of them, with each group's worst setup slack |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make scan-shift` | every chain of both levels traced and shifted on the final netlists |
| `make count-cells` | the top's cells by origin, with its own power by group where `COUNT_POWER_RUN` names a sign-off run |
| `make grade-tile` | the grade's tile (run 49) built from commit 04a069b in a worktree under `build/release-1.3-1200` |
| `make check-insertion`, `make check-clock-gates` | the tile's insertion delay against the grade's tile, and no clock gate of synthesis's or layout's own, each with its bad input (`test-...`) |
| `make power-breakdown`, `make register-activity`, `make tile-toggles` | the tile's power by kind, class, unit and register group from its sign-off run; the first tile's register groups through the workload; the tile's transitions by unit with and without delays |
| `make signoff` | the tile, the release 1.3.1 top, the grade's tile, the release 1.1 start and the change of release 1.3.2 rebuilt from a clean checkout, the project's own checks and their bad inputs, then sign-off of the tile, its power breakdown and toggle count, of the 1.3.1 top and of the changed top |
| `make handoff` | release 1.3.2's top and tile: databases, GDS, LEF, Liberty, netlists, SPEF, constraints per mode, the flat timing report and a manifest naming each file's release, in `build/handoff/` |
| `make metal-final`, `make test-metal` | the metal-only change of release 1.3.2 (`METAL_PATCH`, `METAL_CHANGE`) on the spares of the routed 1.3.1 top, with its proofs, and the stage's stops on bad inputs |
| `make metal-flat-timing`, `metal-scan-shift`, `metal-xcheck`, `metal-check-floorplan`, `metal-changes`, `metal-slack`, `metal-picture` | the changed top's flat timing, scan shift, four-state run and floorplan check, its nets and layers against release 1.3.1, the changed paths' slacks, and its picture |
| `make pending-ratios`, `status-latency-pending`, `test-status-latency-pending`, `test-pending-mutants`, `pending-proofs` | the patched bench at all three periods on the patched sources and the changed top, its latency summary (and release 1.3.1's, which must fail), the mutants under it, and the proofs of the equivalent drawn mutants |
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
| `flow/` | layout scripts by stage (the tile's threshold recovery and clock trim among them), the spare cells, the cell count, the power breakdown, the insertion-delay measure and comparison, the SDF for the toggle count, the ECO's patch finder and stage, the metal-only stage's mapping, edit, routing and comparison, flat timing, the floorplan check and the pictures |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the run table and the records of runs that decided something |
| `eco/` | the patch of release 1.3.2 to the sources, model and bench, and the change's description on the spares |
| `tests/` | the landing checks, the bench's runs at other clock ratios and the status latency summary, the patched bench's runs and mutants (`tests/pending.mk`), the proofs (`tests/proofs/`), the power measures' benches and summary (`tests/power/`) and the project's own test inputs |
| `doc/` | specification, plan, review table, integration notes and release notes |
