Release runs
============

Load port's reset repair in the wide-memory derivative
------------------------------------------------------

The load port's reset repair is commit 040c89b. A clean clone of it was
placed beside the locked limits, so that the lock check ran, with ``build/``
a link to an empty folder, and ``make signoff`` and then ``make handoff``
ran once on 8 threads (run 74 of the run table). ``make signoff`` rebuilt
the tile, the top and the release 1.1 start from their sources, ran every
project check with its bad inputs, signed off both levels, broke the tile's
power down, and compared the flow's final slacks with sign-off's. It took
74.4 minutes and ended with exit 0; ``make handoff`` ended with exit 0
after 2.0 minutes.

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed) and ``SIGNOFF PASS
mxu_wide_1200`` (31 passed), the lock check and the record check passing at
both::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mxu_tile_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_wide_1200: 31 passed; not applicable: antenna, rebuilt, faults

   pass  setup: flow 47.09 ps, sign-off 49.17 ps, difference -2.08 ps (bound 16.67 ps, 2% of 833.33 ps)
   pass  hold: flow 7.40 ps, sign-off 5.41 ps, difference +1.99 ps (bound 16.67 ps, 2% of 833.33 ps)

The top's synthesis, final DEF, netlist and SPEF are byte for byte run 73's,
the working build that recorded ``runs/signoff.csv``, and its GDS differs
only in the date fields that the writer stamps at each run. The tile's
synthesis, final DEF, netlist and SPEF are byte for byte those of the tile
rebuilt from release 1.3.1's commit (0e1811f) on the same machine. The
bench's 99 runs at three periods on three levels passed, with the status
latency summary at 12.0 fabric cycles at most and ``PENDING`` at 11.9, and
every hand mutant failed as it must. The manifest names the repair for
every file of the top. Figures: setup +49.2 ps, hold +5.41 ps, drop 1.06%
and 1.21%, 130.51 mW, 26,802 own cells; the tile at +21.6 ps, +11.2 ps and
7.61 mW, as in release 1.3.1.

Area recovery in the top of the wide-memory derivative
------------------------------------------------------

The area recovery is commit 61a2ee6. A clean clone of it was placed beside
the locked limits, so that the lock check ran, with ``build/`` a link to an
empty folder, and ``make signoff`` and then ``make handoff`` ran once on 8
threads (run 71 of the run table). ``make signoff`` rebuilt the tile, the
top and the release 1.1 start from their sources, ran every project check
with its bad inputs, signed off both levels, broke the tile's power down,
and compared the flow's final slacks with sign-off's. It took 50.9 minutes
and ended with exit 0; ``make handoff`` ended with exit 0 after 1.3 minutes.

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed) and ``SIGNOFF PASS
mxu_wide_1200`` (31 passed), the lock check and the record check passing at
both::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mxu_tile_1200: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxu_wide_1200: 31 passed; not applicable: antenna, rebuilt, faults

   pass  setup: flow 38.71 ps, sign-off 44.09 ps, difference -5.38 ps (bound 16.67 ps, 2% of 833.33 ps)
   pass  hold: flow 7.68 ps, sign-off 4.45 ps, difference +3.23 ps (bound 16.67 ps, 2% of 833.33 ps)

The top's synthesis, final DEF, netlist, SPEF, LEF and timing views are byte
for byte run 70's, and so run 64's layout; the tile's final DEF, netlist,
SPEF, LEF and timing views are byte for byte run 56's (release 1.3.1). Of the
hand-off, 22 of 25 files equal run 70's; the manifest names the revision
for every file of the top, and the two GDS files differ only in the date
fields that the writer stamps at each run. Figures: setup +44.1 ps, hold
+4.45 ps, drop 1.10% and 1.17%, 131.03 mW, 27,762 own cells; the tile at
+21.6 ps, +11.2 ps and 7.61 mW, as in run 56.

Before it, a clean clone of 7599ed7, the commit that records the recovery, was placed
beside the locked limits, so that the lock check ran, with ``build/`` a link
to an empty folder, and ``make signoff`` and then ``make handoff`` ran once
on 8 threads (run 70 of the run table). ``make signoff`` rebuilt the tile,
the top and the release 1.1 start from their sources, ran every project
check with its bad inputs, signed off both levels, broke the tile's power
down, and compared the flow's final slacks with sign-off's. It took 51.4
minutes and ended with exit 0; ``make handoff`` ended with exit 0 after 1.3
minutes.

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed) and ``SIGNOFF PASS
mxu_wide_1200`` (31 passed), the lock check and the record check passing at
both::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mxu_wide_1200: 31 passed; not applicable: antenna, rebuilt, faults

   pass  setup: flow 38.71 ps, sign-off 44.09 ps, difference -5.38 ps (bound 16.67 ps, 2% of 833.33 ps)
   pass  hold: flow 7.68 ps, sign-off 4.45 ps, difference +3.23 ps (bound 16.67 ps, 2% of 833.33 ps)

The top's synthesis, final DEF, netlist and SPEF are byte for byte run 64's,
its LEF byte for byte run 62's, and its timing views run 69's; the tile's
final DEF, netlist, SPEF, LEF and timing views are byte for byte run 56's
(release 1.3.1). The scan chains' table of ``make scan-shift`` equals run
62's. The hand-off's manifest of run 70 named the top's files by the
derivative alone, so the release commit gives them a name of the revision.

Wide-memory derivative of release 1.3.2 at 1.2 GHz
--------------------------------------------------

The wide-memory derivative is commit 5f1d28a. A clean clone of it was placed
beside the locked limits, so that the lock check ran, with ``build/`` a link
to an empty folder, and ``make signoff`` and then ``make handoff`` ran once
on 8 threads (run 63 of the run table). ``make signoff`` rebuilt the tile,
the derivative's top and the release 1.1 start from their sources, ran every
project check with its bad inputs (102 bad inputs failed as they must),
signed off both levels, broke the tile's power down, and compared the flow's
final slacks with sign-off's. It took 57.1 minutes and ended with exit 0.
``make handoff`` ended with exit 0 after 1.3 minutes.

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed) and ``SIGNOFF PASS
mxu_wide_1200`` (31 passed), the lock check and the record check passing at
both::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mxu_wide_1200: 31 passed; not applicable: antenna, rebuilt, faults

   pass  setup: flow 43.32 ps, sign-off 53.89 ps, difference -10.57 ps (bound 16.67 ps, 2% of 833.33 ps)
   pass  hold: flow 9.52 ps, sign-off 5.58 ps, difference +3.94 ps (bound 16.67 ps, 2% of 833.33 ps)

The tile's final DEF, netlist, SPEF, LEF and timing views are byte for byte
run 56's (release 1.3.1), and the top's synthesis, final DEF, netlist, SPEF,
LEF and timing views are byte for byte the working build's of run 62. Of the
hand-off, 23 of 25 files equal run 62's; the two GDS files differ only in the
date fields of the library and cell headers, which the writer stamps at each
run. Figures: setup +53.9 ps, hold +5.6 ps, drop 1.11% and 1.17%,
132.18 mW, 32,332 own cells; the tile at +21.6 ps, +11.2 ps and 7.61 mW, as
in run 56.

Release 1.3.2 at 1.2 GHz
------------------------

Release 1.3.2 at 1.2 GHz is commit 615366b. A clean clone of it was placed
beside the locked limits, so that the lock check ran, with ``build/`` a link
to an empty folder, and ``make signoff`` and then ``make handoff`` ran once
on 8 threads (run 59 of the run table). ``make signoff`` rebuilt the tile,
the release 1.3.1 top, the grade's tile and the release 1.1 start from their
sources, made the metal-only change on the routed top, ran every project
check with its bad inputs, and signed off all three configurations. It took
77.9 minutes (8.6 GB at most) and ended with exit 0. ``make handoff`` ended
with exit 0 after 1.1 minutes.

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed), ``SIGNOFF PASS
mxu_1200`` (31 passed, the change's start) and ``SIGNOFF PASS
mxu_1200_pending`` (31 passed), the lock check and the record check passing
at each. The changed top's checks that compare it with its start and read
the patched bench::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       20 of 20 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  mutants      20 of 20 items passed, 674 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mxu_1200_pending: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks of the change in the same run, among them::

   STATUS LATENCY PASS                                (make status-latency-pending)
   PENDING misses of 12 fabric cycles: 863, largest 26.0
   the summary fails the release on its PENDING misses, as it must
                                                      (make test-status-latency-pending, release 1.3.1's runs)

The tile's and the 1.3.1 top's final DEF are byte for byte run 56's, and
the changed top's final DEF, netlist, SPEF, edit and patched synthesis are
byte for byte those of run 58. Of the hand-off, 23 of 25 files equal the
working build's of run 58; the two GDS files differ only in the date fields
of the library and cell headers, which the writer stamps at each run (equal
with those fields cleared). Figures: setup +32.5 ps, hold +4.2 ps, 26 nets
rerouted, 0 cells added, removed, moved or resized, drop 1.27% (worst rail),
139.15 mW, ``PENDING`` at most 11.8 fabric cycles from A+1 in sign-off's
runs and 11.9 over the 60 runs of ``make pending-ratios``; the tile at
+21.6 ps, +11.2 ps and 7.61 mW, as in run 56.

Testbench revision on release 1.3.1 at 1.2 GHz
----------------------------------------------

The testbench revision is commit 18a47ae. A clean clone of it was placed
beside the locked limits, so that the lock check ran, with ``build/`` a link
to an empty folder, and ``make signoff`` and then ``make handoff`` ran once
on 8 threads (run 56 of the run table). ``make signoff`` took 50.5 minutes
and ended with exit 2, since ``make status-latency``, the last step, fails on
the listed miss below. Every other step passed. ``make handoff`` ended with
exit 0 after 1.4 minutes.

Both levels were rebuilt from their sources. The tile's and the top's final
DEF, netlists, databases, views, SPEF, constraints, flat timing reports and
``MANIFEST`` are byte for byte those of run 55. The two GDS files differ from
run 55's only in the date fields of the library and cell headers, which the
writer stamps at each run; a comparison with those fields cleared found the
files equal, and the same comparison found a copy with one flipped bit
different. The power test that prices the tile's synthesis and placement
came from release 1.3.1's bench and was byte for byte run 55's.

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed) and
``SIGNOFF PASS mxu_1200`` (31 passed), the lock check passing at both
levels. The top's checks that read the testbench::

   PASS  coverage     3 of 3 items passed, 188 s
   PASS  bench        13 of 13 items passed, 354 s
   PASS  gatesim      18 of 18 items passed, 521 s
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mxu_1200: 31 passed; not applicable: antenna, rebuilt, faults

The tile's bench, gate-level runs, mutants and coverage also passed (100% of
the lines and branches, 100% of the mutants and 95% of the control mutants,
with the same survivor as before). Setup +21.6 and +32.5 ps, hold +11.2 and
+4.2 ps, and drop, area and spread as in run 55. The power moves with the
workload's window, which the back-to-back status reads shift by 3.3 ns:
7.613 mW for the tile (7.622 in run 55) and 139.15 mW for the top (139.22).

The project's own checks passed with each bad input failing as it must,
among them the nine runs at 888.89 and 784.31 ps on the sources and on the
synthesized and final netlists of both levels, the five handshake mutants
at all three periods (20 periods caught), the proofs (``column_beat_unread``
at once, ``start_accept_reset`` in 4 minutes 17 seconds) and their bad
inputs. ``make status-latency`` then failed, as it must while the design
misses the specification's 12 fabric cycles for ``PENDING``::

   largest busy: 12.0 fabric cycles
   largest pending: 18.3 fabric cycles
   largest faulted: 12.0 fabric cycles
   largest passes: 12.0 fabric cycles
   largest fault_count: 12.0 fabric cycles
   largest fault_group: 12.0 fabric cycles
   PENDING misses of 12 fabric cycles: 863, largest 26.0
   STATUS LATENCY FAIL

Release 1.3.1 at 1.2 GHz
------------------------

Release 1.3.1 at 1.2 GHz is commit 0e1811f. A clean clone of it was placed
beside the locked limits, so that the lock check ran, with ``build/`` a link
to an empty folder. ``make signoff`` and then ``make handoff`` ran once (run
55 of the run table); both ended with exit 0, together after 41 minutes on 8
threads.

``make signoff`` built release 1.1 from its commit, the grade's tile from
commit 04a069b in a worktree of the build folder, the revised tile and the
top on the grade's tile's views. The tile's final DEF is byte for byte run
53's, and the top's is run 50's and run 52's. The project's own checks
passed: the insertion delay within 5 ps of run 49's (30 figures, the largest
+3.991 ps), no clock gate of synthesis's or layout's own in the tile's
netlists, flat timing at SS and FF (every section met, spread 68.75 ps and
43.13 ps), the floorplan check of both placed levels and of the final top,
the grid of both levels against release 1.1's, the four-state check, the
scan shift through all 4 tile chains and all 42 top chains, the bench's 32
runs at 888.89 and 784.31 ps on the sources and netlists, the power
breakdown, the toggle count of 4,000 cycles with and without delays, and
every bad input failing on its own item (the shifted clock tree, the netlist
with a gate of its own, the instance table without its largest cell, the
recording with a changed output, the activity and the parasitics with nets
missing, among them).

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed, its frozen pins, goals
and record included) and, for the top::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  slack        36 of 36 items passed, 103 s
   PASS  frozen       4 of 4 items passed, 120 s
   PASS  bench        12 of 12 items passed, 305 s
   PASS  power        4 of 4 items passed, 486 s
           note: each mxu_tile counts with the 7.622 mW of its own run
   PASS  ir           2 of 2 items passed, 664 s
   PASS  drc          3 of 3 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 919 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxu_1200: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup +32.5 ps, hold +4.2 ps, power 139.22 mW, drop 1.27%, cell
area 4,888.2 µm². The tile's: setup +21.6 ps, hold +11.2 ps, 7.622 mW, drop
0.35%, 2,337.3 µm². Both equal those of runs 53 and 54.

``make handoff`` wrote the revision's views of both levels with their
``MANIFEST``, which names each file ``release 1.3.1 at 1.2 GHz`` with its
level, the top's database, DEF, netlist and SPEF as the layout of 1.3 at
1.2 GHz and the tile's files as laid out again for power.

Release 1.3 at 1.2 GHz
----------------------

Release 1.3 at 1.2 GHz is commit 04a069b. A clean clone of it was placed
beside the locked limits, so that the lock check ran, with ``build/`` a link
to an empty folder. ``make signoff`` and then ``make handoff`` ran once (run
52 of the run table); both ended with exit 0, together after 32 minutes on 8
threads.

``make signoff`` built release 1.1 from its commit in a worktree of the build
folder (its tile gives the grade's tile its pins, its top the top's pins and
the frozen start), then the grade's tile and top once each. Both final DEFs
are byte for byte those of runs 49 and 50. The project's own checks passed:
flat timing at SS and FF (every section met, spread 68.75 ps and 43.13 ps),
the floorplan check of both placed levels and of the final top, the grid of
both levels against release 1.1's, the four-state check (489 core and 261
fabric cycles), the scan shift through all 4 tile chains and all 42 top
chains, the bench's 32 runs at 888.89 and 784.31 ps on the sources and
netlists, and every bad input failing on its own item, the three handshake
mutants at their ratios and the moved M9 strap included.

Sign-off: ``SIGNOFF PASS mxu_tile_1200`` (29 passed, its frozen pins and
record included) and, for the top::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  slack        36 of 36 items passed, 99 s
   PASS  frozen       4 of 4 items passed, 113 s
   PASS  bench        12 of 12 items passed, 170 s
   PASS  lvs          7 of 7 items passed, 247 s
   PASS  gatesim      16 of 16 items passed, 434 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 890 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxu_1200: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: setup +41.9 ps, hold +4.2 ps, power 146.16 mW, drop 1.27%,
cell area 4,888.2 µm², mutants 100% (100% of the control draw), lines 99.75%
and branches 99.25%. The tile's: setup +34.4 ps, hold +10.3 ps, 8.49 mW,
drop 0.28%, 2,390.8 µm², mutants 100% (95% of the control draw), lines and
branches 100%.

``make handoff`` wrote the grade's views of both levels with their
``MANIFEST``, which names each file's release and level (``release 1.3 at
1.2 GHz, level mxu_1200``, and for ``mxu.lef`` the abstract of releases 1.1
to 1.3 unchanged).

Release 1.3
-----------

Release 1.3 is commit 09b5652. A clean clone of it was placed beside the
locked limits, so that the lock check ran, with ``build/`` a link to an empty
folder. ``make signoff`` and then ``make handoff`` ran once (run 46 of the run
table); both ended with exit 0, ``make signoff`` after 51 minutes on 8
threads and ``make handoff`` after 1 minute.

``make signoff`` built release 1.1 from its commit in a worktree of the build
folder, the tile, the top of release 1.2 and the metal-only change of release
1.3. The tile's final DEF is byte for byte that of run 42, as is the 1.2
top's, and the 1.3 top's is byte for byte that of run 45. The stage's log::

   nets changed: 39, bound 100
   eco: hold lifted on 16 spares and 6 tie nets
   eco: hold set back on 16 spares and 6 tie nets
   eco: 0 cells added, removed, moved or resized
   eco: 1 cells left without loads, in place: _23647_
   eco route: 34466 routed nets held as special wiring, 39 nets to route
   eco route: 39 nets spliced, 0 vias added
   eco: routing markers left after the mend: 0
   nets changed: 42
   layers changed: M1 M2 M3 M4 M5 V1 V2 V3 V4

The project's own checks passed on both tops: flat timing at SS and FF
(every section met, spread 72.25 ps and 47.44 ps on both), the floorplan
check of both placed levels and of both final tops, the four-state check on
both sources (489 core and 261 fabric cycles), the scan shift through all 4
tile chains and all 42 chains of each top, and every bad input failing on its
own item, release 1.3's stops included (an empty difference, a cell added,
removed, moved or resized, too few spares kept, an unroutable layer range and
a moved cell in the comparison).

Sign-off: ``SIGNOFF PASS mxu_tile`` (28 passed), ``SIGNOFF PASS mxu`` (31
passed, its frozen abstract against release 1.1 and its goals included) and,
for release 1.3::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        36 of 36 items passed, 95 s
   PASS  frozen       18 of 18 items passed, 119 s
   PASS  bench        12 of 12 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  routing      6 of 6 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  gatesim      16 of 16 items passed, 393 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  mutants      21 of 21 items passed, 586 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxu_version: 31 passed; not applicable: antenna, rebuilt, faults

Its figures: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 42, setup +102.3 ps, hold +9.3 ps,
power 134.55 mW, drop 1.225%, mutants 96.7% and 95.0% of the control draw,
lines 99.75% and branches 99.25%.

``make handoff`` wrote the views of the 1.3 top and the 1.0 tile with their
``MANIFEST``; the 1.3 top's LEF holds the same pins, shapes and obstructions
as release 1.2's, in another order.

Release 1.2
-----------

Release 1.2 is commit 39baf6c. A clean clone of it was placed beside the
locked limits, so that the lock check ran, with ``build/`` a link to an empty
folder. ``make signoff`` and then ``make handoff`` ran once (run 42 of the run
table); both ended with exit 0, ``make signoff`` after 33 minutes on 8
threads.

``make signoff`` built release 1.1 from its commit in a worktree of the build
folder, then the tile and the top once each. The tile's final DEF is byte for
byte that of the release 1.1 worktree's tile, which is release 1.0's. The
top's last hold repair, on sign-off's extraction of the routed top, found
two ends under its margin::

   worst slack min -1.84
   hold cells added after routing: 2, nets routed again: 73

On the built tree ``make -n tile-final top-final flat-timing`` lists no
synthesis, layout, GDS or sign-off step.

The project's own checks passed: flat timing at SS and FF on sign-off's
extraction of both levels (every section met, spread 72.25 ps at SS and
47.44 ps at FF), the floorplan check of both placed levels and of the final
top, the four-state check (489 core and 261 fabric cycles), the scan shift
through all 4 tile chains and all 42 top chains, and the scan reorder's case,
with every bad input failing on its own item, the new spread target's and
the reorder's two bad copies included.

Sign-off: ``SIGNOFF PASS mxu_tile`` (28 passed) and, for the top::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 108 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  corners      11 of 11 items passed, 114 s
   PASS  crossings    8 of 8 items passed, 124 s
   PASS  frozen       4 of 4 items passed, 133 s
   PASS  bench        12 of 12 items passed, 195 s
   PASS  routing      6 of 6 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  macros       19 of 19 items passed, 308 s
   PASS  rtl          7 of 7 items passed, 352 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 449 s
   PASS  clocks       16 of 16 items passed, 449 s
   PASS  constrained  19 of 19 items passed, 449 s
   PASS  sdc          21 of 21 items passed, 450 s
   PASS  power        4 of 4 items passed, 524 s
   PASS  gatesim      16 of 16 items passed, 563 s
   PASS  ir           2 of 2 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxu: 31 passed; not applicable: antenna, rebuilt, faults

The frozen check found 0 changes in ports, pins, pin order and outline
against release 1.1, and the goals read setup +102.31 ps (at least +60), hold
+9.27 ps (at least +3.88) and power 134.55 mW (at most 134.72). The drop is
1.12% on VDD and 1.23% on VSS. Every figure equals that of run 41. ``make
handoff`` wrote the views with a ``MANIFEST`` naming release 1.2 for the top's
files and release 1.0 for the tile's; ``make count-cells`` on the same tree
wrote ``runs/cells_release_1.1.rst`` and ``runs/cells_release_1.2.rst``.

Release 1.1
-----------

Release 1.1 is commit 937af92. A clean clone of it was placed beside the
locked limits, so that the lock check ran rather than being not applicable,
with ``build/`` a link to an empty folder. ``make signoff`` and then ``make
handoff`` ran once (run 26 of the run table); both ended with exit 0,
``make signoff`` after 46 minutes on 8 threads.

``make signoff`` laid out each level once: one synthesis, floorplan and
routing of the tile, one of the 1.0 top, and one ECO stage, whose patch step
printed the same patch as in run 25::

   eco patch: 48 changed inputs, 15 new registers, 136 cells copied, 0 removed
   eco: 151 cells added, 15 of them flops with their own clock and scan, 0 nets removed
   eco: 90 endpoints of the patch, 14 delay cells

On the built tree, ``make flat-timing`` and then ``make -n tile-final
top-final`` list no synthesis, layout or GDS step, and neither does ``make -n
tile-final top-final eco-final``. They print only the content checks of the
levels' settings and of the patched sources, which run under ``-n`` too.

The project's own checks passed on both tops: flat timing at SS and FF (the
top after the ECO with every section met and a spread of 91.57 ps at SS and
48.04 ps at FF), the floorplan check, the four-state check (489 core and 261
fabric cycles) and the scan shift through all 42 chains of each top, with
every bad input failing on its own item. Every figure equals that of run 25.

Sign-off: ``SIGNOFF PASS mxu_tile`` (28 passed) and ``SIGNOFF PASS mxu`` (30
passed), each with the lock check passing, and the top after the ECO::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  crossings    8 of 8 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 107 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 129 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  rtl          7 of 7 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 360 s
   PASS  constrained  19 of 19 items passed, 360 s
   PASS  sdc          21 of 21 items passed, 361 s
   PASS  bench        12 of 12 items passed, 366 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  power        4 of 4 items passed, 429 s
   PASS  macros       19 of 19 items passed, 474 s
   PASS  gatesim      16 of 16 items passed, 494 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  mutants      22 of 22 items passed, 654 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxu_inject: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - 1.0 top
     - Top after the ECO
   * - setup slack (worst mode and corner)
     - +38.98 ps
     - +71.60 ps
     - +31.44 ps
   * - hold slack
     - +11.18 ps
     - +4.42 ps
     - +3.88 ps
   * - static drop, VDD and VSS
     - 0.268%, 0.307%
     - 1.229%, 1.176%
     - 1.230%, 1.178%
   * - power under the workload at TT
     - 7.62 mW
     - 134.69 mW
     - 134.72 mW
   * - cells, logic of the level and of both levels
     - 12,782
     - 18,752, 121,008
     - 18,800, 121,056
   * - ECO: added, removed, resized, moved, nets rerouted
     -
     -
     - 298, 0, 0, 0, 394

``make handoff`` delivered the top after the ECO and the tile of 1.0, with a
``MANIFEST`` that names each file's release. The mutant check of
``mxu_inject`` left one survivor, the reset value of ``u_checker.column_beat``,
which is never read (``runs/verification.rst``).

Release 1.0
-----------

Release 1.0 is commit 4440d4d. On a clean clone of it, with ``build/`` a
link to an empty folder, ``make signoff`` and then ``make handoff`` ran
once (run 23 of the run table). Both ended with exit 0.

``make signoff`` rebuilt both levels from their sources to GDS and views, ran
the project's own checks and their bad inputs, and then sign-off of the tile
and of the top. Every figure equals that of the rehearsal of run 22, which
was built from the same sources at the same thread count.

Project's own checks
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the placed tile with its sources
     - EQUIVALENT (exit 0), with ``scan_en`` at 0
   * - flat timing of both levels at SS and FF
     - every section met; spread 91.45 ps at SS and 47.99 ps at FF
       (``runs/flat_timing.rst``)
   * - floorplan check of both levels
     - all passed
   * - four-state check
     - XCHECK PASS, 489 core and 261 fabric cycles
   * - scan shift
     - SCAN SHIFT PASS, 4 tile chains and 42 top chains
   * - bad inputs (flat timing, floorplan, scan trace and shift, hand-off
       constraints)
     - each failed as it must, on its own item
   * - hand-off constraints read back alone at SS and FF
     - all four sets pass names and budgets; ``func`` has every endpoint
       timed, and in ``shift`` the endpoints are left unchecked, since the
       open timer passes no rising edge through a clock gate whose test
       enable is held at 1

Sign-off
~~~~~~~~

No locked limits were placed beside this checkout, so the lock check of both
levels was not applicable and compared nothing. Its line is left out of the
excerpts below.

Tile::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 16 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 19 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  equiv        5 of 5 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 42 s
   PASS  electrical   13 of 13 items passed, 43 s
   PASS  slack        30 of 30 items passed, 43 s
   PASS  corners      11 of 11 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 54 s
   PASS  routing      6 of 6 items passed, 75 s
   PASS  exceptions   3 of 3 items passed, 186 s
   PASS  clocks       10 of 10 items passed, 186 s
   PASS  constrained  19 of 19 items passed, 186 s
   PASS  sdc          20 of 20 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 238 s
   PASS  bench        10 of 10 items passed, 240 s
   PASS  power        3 of 3 items passed, 274 s
   PASS  gatesim      14 of 14 items passed, 295 s
   PASS  ir           2 of 2 items passed, 297 s
   PASS  drc          3 of 3 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 312 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 23 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 39 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  crossings    7 of 7 items passed, 58 s
   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 105 s
   PASS  bench        11 of 11 items passed, 106 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  corners      11 of 11 items passed, 112 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  power        4 of 4 items passed, 201 s
   PASS  routing      6 of 6 items passed, 249 s
   PASS  constrained  19 of 19 items passed, 323 s
   PASS  clocks       16 of 16 items passed, 323 s
   PASS  exceptions   3 of 3 items passed, 323 s
   PASS  sdc          21 of 21 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  macros       19 of 19 items passed, 357 s
   PASS  gatesim      14 of 14 items passed, 374 s
   PASS  rtl          7 of 7 items passed, 406 s
   PASS  ir           2 of 2 items passed, 420 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mxu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check found no lock to compare in the clean clone, which stands
apart from the folder that holds it. Run on the project's own checkout,
``signoff run --only lock`` gives PASS at both levels (2 of 2 items each).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack (worst mode and corner)
     - +38.98 ps
     - +71.60 ps
   * - hold slack
     - +11.18 ps
     - +4.42 ps
   * - port skew at SS
     - 6.9 ps
     - 34.3 ps (at most 44.4)
   * - clock-pin slew at TT
     - 29.4 ps
     - 34.2 ps (at most 60)
   * - static drop, VDD and VSS
     - 0.27%, 0.31% (at most 0.5%)
     - 1.23%, 1.18% (at most 1.5%)
   * - power under the workload at TT
     - 7.62 mW
     - 134.7 mW (estimate)
   * - cells (synthesis)
     - 12,787
     - 18,763; 121,008 over both levels
   * - placed cell area, without macros
     - 2,331 µm²
     - 5,153 µm²

Hand-off
~~~~~~~~

``make handoff`` collected into ``build/handoff``: the routed databases and
DEF, GDS, LEF, Liberty at SS, TT and FF, netlists and SPEF of both levels, the
four constraint sets, and the flat timing reports at SS and FF.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The SRAM figures rest on typical-only views and are estimates, and the SRAMs
are black boxes in DRC and LVS. Glitch power is left out of the power and
drop figures. The shift mode's untimed endpoints are not judged in the
read-back of the hand-off constraints.
