Hamal-MXU releases
==================

Load port's reset repair in the wide-memory derivative
------------------------------------------------------

The revision mends the load port of the derivative with the area recovery,
which accepted a beat at the first edge that a core reset holds and lost it.
``ld_ready`` is now low at every edge that the reset holds, so the loader
offers such a beat again once ``ld_ready`` rises. The top is laid out again
from the changed sources with the same flow, tile, floorplan, spare clusters
and locked limits. ``VERSION`` still reads ``0x00000103``, and the abstract
is the derivative's. The area recovery without the repair stays buildable
from commit 61a2ee6.

Changes since the area recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``ld_ready`` is the load port's ready register masked by the synchronized
  core reset, so no load beat is accepted at any held edge.
* The bench checks the load port at every held edge and has an eleventh run,
  ``load_resets``, which offers a beat of each target at the first held edge
  with the fall at eight phases of the core period and then judges a pass.
  Its status model gives the latest acceptance where a START write ends on a
  core edge and load beats keep arriving. The hand mutant
  ``load_ready_unmasked`` must fail at all three periods.
* The top's flow judges hold after the hold repair on the routed layout
  rather than before it.
* The interface specification and the integration notes settle the cases
  that were left open at the ports and correct the statements that the
  block did not meet.

Figures against the targets of the area recovery (run 73,
``runs/load_port_reset.rst``, rebuilt byte for byte by run 74), beside the
area recovery (run 64):

.. list-table::
   :header-rows: 1

   * - Target
     - Run 64
     - Revision
   * - the top's own cells at most 29,100, their area at most 4,530 µm²
     - 27,762, 4,393.9 µm²
     - 26,802, 4,316.1 µm²
   * - repair buffers, hold cells and rebuilt cells together at most 9,140
     - 7,801
     - 6,797
   * - weight buses no more than release 1.3.1's (2,496), read outputs and
       read-to-spine at most 629
     - 852; 251
     - 740; 277
   * - the top's own power at TT at most 17.05 mW, the top at most
       132.18 mW
     - 16.48 mW, 131.03 mW
     - 15.79 mW, 130.51 mW
   * - setup at SS at least +15 ps, hold at FF met
     - +44.1 ps, +4.45 ps
     - +49.2 ps, +5.41 ps
   * - flow's final slacks within 2% of the period of sign-off's
     - -5.4 ps, +3.2 ps
     - -2.1 ps, +2.0 ps
   * - core-clock spread within 100 ps at SS and FF, seven SRAM clock pins
     - 72.96 ps, 62.26 ps
     - 73.94 ps, 59.80 ps
   * - SLVT share at most 25%
     - 11.0%
     - 11.8%
   * - drop within 1.5% per rail
     - 1.10%, 1.17%
     - 1.06%, 1.21%
   * - no global-route overflow, no router violation
     - none, 0
     - none, 0
   * - flat timing of the stall, broadcast and weight paths at SS and FF
     - met
     - met
   * - SIGNOFF PASS for ``mxu_tile_1200`` and ``mxu_wide_1200`` with the
       lock and the record, ``make signoff`` exiting 0 on a clean checkout
     - passed (run 71)
     - SIGNOFF PASS for both with the lock and the record, ``make signoff``
       exit 0 after 74.4 minutes on a clean checkout of 040c89b (run 74);
       CI 919 s on a clean checkout of 6006fad (18 checks passed)

For the SoC, the abstract, the pins, the SRAMs and their places, and the
scan chains' ports, clocks, lengths and polarity are unchanged. The top's
netlist, timing views, SPEF and power are new (*Hamal-MXU integration
notes*, section Load port's reset repair in the derivative's top).

Area recovery in the top of the wide-memory derivative
------------------------------------------------------

The revision lays the derivative's top ``mxu_wide_1200`` out again with fewer
repair cells, from the same sources, synthesized netlist, tile, floorplan,
spare clusters and locked limits. ``VERSION`` still reads ``0x00000103``,
and the abstract is the derivative's. The derivative as released stays
buildable from commit 5f1d28a.

Changes since the derivative as released
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A recovery stage after global routing takes out each repair buffer whose
  paths keep 40 ps of setup at SS and the 12 ps hold margin at FF without it,
  judged on the routes' estimate after each removal, with every load's slew
  under 200 ps; a removal that misses either is put back, and hold repair
  follows. Each decision is logged with both slacks.
* The spare clusters are given the derivative's centres, so that the global
  placement keeps them where they stood; the global placement is unchanged.
* New targets that measure the repair cells by origin, group, stage, slack,
  wires and power (``make measure-repairs``), each repair stage's endpoint
  slacks against sign-off's (``make setup-offsets``), sign-off's worst slack
  by endpoint group (``flow/group_slack.py``) and the removed buffers on the
  layout (``make recovery-picture``).
* The setup margin, the SRAM clock lead, a delayed read-register gate, the
  read registers' placement and the wire estimate were measured or tried
  and left as they were (``runs/area_recovery.rst``).

Figures against the revision's targets (run 64, rebuilt byte for byte by run
69), beside the derivative as released (run 62):

.. list-table::
   :header-rows: 1

   * - Target
     - Run 62
     - Revision
   * - the top's own cells at most 29,100, their area at most 4,530 µm²
     - 32,332, 4,838.1 µm²
     - 27,762, 4,393.9 µm²
   * - repair buffers, hold cells and rebuilt cells together at most 9,140
     - 12,371
     - 7,801
   * - weight buses no more than release 1.3.1's (2,496), read outputs and
       read-to-spine at most 629
     - 2,114; 723
     - 852; 251
   * - the top's own power at TT at most 17.05 mW, the top at most
       132.18 mW
     - 17.95 mW, 132.18 mW
     - 16.48 mW, 131.03 mW
   * - setup at SS at least +15 ps, hold at FF met
     - +53.9 ps, +5.6 ps
     - +44.1 ps, +4.45 ps
   * - flow's final slacks within 2% of the period of sign-off's
     - -10.6 ps, +3.9 ps
     - -5.4 ps, +3.2 ps
   * - core-clock spread within 100 ps at SS and FF, seven SRAM clock pins
     - 70.44 ps, 52.84 ps
     - 72.96 ps, 62.26 ps
   * - SLVT share at most 25%
     - 12.3% (own cells but spares)
     - 11.0%
   * - drop within 1.5% per rail
     - 1.11%, 1.17%
     - 1.10%, 1.17%
   * - no global-route overflow, no router violation
     - none, 0
     - none, 0
   * - flat timing of the stall, broadcast and weight paths at SS and FF
     - met
     - met
   * - SIGNOFF PASS for ``mxu_tile_1200`` and ``mxu_wide_1200`` with the
       lock compared, ``make signoff`` exiting 0 on a clean checkout, CI
       within 20 minutes
     - passed (run 63)
     - SIGNOFF PASS for both with the lock and the record, ``make signoff``
       exit 0 after 50.9 minutes on a clean checkout of 61a2ee6 (run 71);
       CI 600 s on a clean checkout of 0999972 (18 checks passed)

What stays open is listed in the README. The recovery takes out buffers that
the router had given nets over the tiles and SRAMs for sharper edges, which
sign-off's checks cannot judge, and the hold margin at FF is 4.45 ps, at a
scan input of the predictor.

For the SoC, the abstract, the pins, the SRAMs and their places, the scan
chains' ports, clocks and lengths and the spare cells are unchanged. The
top's netlist holds 27,762 own cells instead of 32,332, and its timing views,
SPEF and power are new (*Hamal-MXU integration notes*, section Area recovery
in the derivative's top).

Wide-memory derivative of release 1.3.2 at 1.2 GHz
--------------------------------------------------

The wide-memory derivative holds the weight buffer in two
``fakeram7_256x256`` instead of four ``fakeram_256x128``, for SoCs whose
memory set has no 256x128, with release 1.3.2 at 1.2 GHz's function, ports,
programming model and slot. ``VERSION`` still reads ``0x00000103``, since
nothing that software uses changes; the derivative is told apart by its hard
macro and its hand-off views. The tile is release 1.3.1's ``mxu_tile_1200``,
byte for byte, and the top is the level ``mxu_wide_1200``.

Changes since release 1.3.2 at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.3.2's change is folded into the sources, model, testbench and run
  list; its patch, its metal-only configuration and the four-macro top's
  configuration leave main. The metal-only stage stays for a later change.
* ``u_wbuf_0`` holds half 0 of each step's weights (tiles 0, 4, 1 and 5) and
  ``u_wbuf_1`` half 1, word k at step k, so a load beat of half h is one word
  of ``u_wbuf_h``; the wrapper is ``mxu_sram_256x256`` and the project's own
  model of the macro is named for every simulation.
* Each wide SRAM sits over its pair of tile columns with its pin edge on the
  channel between them, ``u_wbuf_0`` mirrored and ``u_wbuf_1`` upright; the
  outline, pins, tiles, spine, channels and bump array are release 1.3.2's.
  The top is laid out on the tile's own views, which sign-off names.
* New project checks: every top stage's tile views against sign-off's, the
  flow's slacks against sign-off's, the first global route's overflow along
  the pin edges and the router's access to the 1,024 data pins; the floorplan
  check, flat timing, cell count and grid comparison hold the derivative to
  its own rules.

Figures against the derivative's targets (run 62, ``runs/wide_memory.rst``),
beside release 1.3.2 at 1.2 GHz (run 59; run 56 for its layout figures):

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.3.2
     - Derivative
   * - setup at SS at least +15 ps, hold at FF met in every mode and corner
     - +32.5 ps, +4.2 ps
     - +53.9 ps, +5.6 ps
   * - core-clock spread across the hierarchy within 100 ps at SS and FF,
       with the SRAM clock pins
     - 68.75 ps, 43.13 ps (nine pins)
     - 70.44 ps, 52.84 ps (seven pins)
   * - SLVT share of the top's cells at most 25%
     - 10.1%
     - 12.2%
   * - drop within 1.5% per rail at the top, with the locked macro powers
     - 1.19% (VDD), 1.27% (VSS)
     - 1.11% (VDD), 1.17% (VSS)
   * - power at TT under the workload at most 142.8 mW
     - 139.15 mW
     - 132.2 mW; the SRAMs' share falls with their count, since the kit's
       views give every SRAM the same clock energy, and no saving is claimed
   * - the top's own cells no more than release 1.3.1's
     - 32,346
     - 32,332
   * - repair buffers on the weight buses (write inputs, read outputs, spine,
       tile-port weights)
     - 1,126, 309, 320, 688; 2,496 in all (with address and enables)
     - 803, 494, 229, 556; 2,114 in all
   * - no overflow on M4 to M6 along each pin edge at the first global route;
       every data pin reached
     - 
     - no overflowed gcell along either edge; 1,024 of 1,024 pins
   * - ``PENDING`` and the status copies within 12 fabric cycles
     - 11.9, 12.0
     - 11.9, 12.0 over 90 runs at three periods on three levels
   * - mutants and coverage at least release 1.3.2's
     - 28 of 30 in the changed modules; 99.75%, 99.26%
     - 30 of 30 over all modules, 20 of 20 in control; 99.75%, 99.26%
   * - SIGNOFF PASS for ``mxu_tile_1200`` and ``mxu_wide_1200``, ``make
       signoff`` exiting 0 on a clean checkout, CI within 20 minutes
     - 
     - SIGNOFF PASS for both in the clean-checkout run of 5f1d28a (run 63,
       ``runs/release.rst``), ``make signoff`` exit 0 after 57.1 minutes,
       ``make handoff`` exit 0; CI 707 s on a clean checkout of 2bc1a4e

The derivative is commit 5f1d28a. Its top is byte for byte run 62's and its
tile release 1.3.1's.

What stays open in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every open point of release 1.3.2 that concerns its sources or the tile
stands, and:

* The read outputs of the wide SRAMs carry 494 repair buffers against 309 on
  release 1.3.1's read outputs; the weight buses carry fewer in all (2,114
  against 2,496). Holding the read registers beside the read outputs moved
  the buffers to the read-to-spine bus and broke the cell target (run 61).
* The top's power falls to 132.18 mW mostly because the kit's views give
  every SRAM the same clock energy and the derivative has two fewer SRAMs; no
  saving is claimed for it.
* The grid comparison leaves free the upper end of an M7 strap in the SRAM
  band, where the grid generator trims ten straps differently after the
  weight SRAMs moved.
* The configuration names release 1.1's 256x128 by its LEF, so that sign-off
  can read the frozen check's start; the derivative places none.
* The top's hold margin at FF is 5.6 ps, from a weight read register to its
  spine register.

Release 1.3.2 at 1.2 GHz
------------------------

Release 1.3.2 at 1.2 GHz is commit 615366b. It makes ``PENDING`` fall with
the first status copy that shows an accepted pass, so that it meets the
status transfer's 12 fabric cycles, counted from the core edge after the
acceptance, at which the fields that it waits for change. Nothing else
changes: the tile, the levels, the programming model and the top's abstract
are release 1.3.1's, and ``VERSION`` still reads ``0x00000103``, since no
register, field or rule that software uses changes. The change is made in
metal alone, on the host cluster's spare cells of the routed release 1.3.1
top, so every cell stands where it stood and only M1 to M4 and the vias V1
to V3 change.

Changes since release 1.3.1 at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The start handshake is a plain four-phase handshake, and a fabric-side
  wait, cleared by either reset, holds ``PENDING`` until the copy marked as
  showing the accepted pass (interface specification, Status transfer).
* The sources, scripts and testbench of release 1.3.1 stay as they are, and
  make rebuilds its top; the RTL, model and bench change is
  ``eco/pending.patch``, and the change on the spares is
  ``eco/pending.json``. ``make metal-final`` takes the routed 1.3.1 top to
  the change's, and ``signoff/mxu_1200_pending.toml`` signs it off against
  the frozen 1.3.1 top and ``mxu_1200``'s locked limits.
* The patched bench fails a run on a late ``PENDING``, has a tenth run,
  ``pending``, and adds reset cases between the acceptance and the marked
  copy. The old term and the handshake mutants fail under it at all three
  periods; a check bound to the snapshot and three proofs cover the drawn
  mutants that no run sees.
* The hand-off (``make handoff``) delivers the changed top's views with
  release 1.3.1's LEF and tile, each file named with its release in
  ``MANIFEST``.

Figures against the release's targets (run 58, ``runs/eco_pending.rst``):

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - ``PENDING`` within 12.0 fabric cycles of edge A+1 at 833.33, 888.89
       and 784.31 ps, with the directed case at 888.89 ps
     - largest 11.9 over 60 runs of the sources and the final netlist;
       directed case 11.92 from A+1 (12.46 from A)
   * - the copies' latency no worse than 12.0
     - 12.0
   * - cells added, removed, moved and resized
     - 0, 0, 0, 0
   * - masks changed as few as the routing allows, never M8, M9 or their vias
     - M1 to M4 and V1 to V3
   * - nets rerouted at most 100, listed
     - 26 (``runs/eco_pending.rst``)
   * - setup at SS and hold at FF within 2 ps of +32.5 ps and +4.2 ps
     - +32.5 ps, +4.2 ps; the changed paths +231.6 ps and +46.9 ps
   * - core-clock spread within 1 ps of 68.75 ps (SS) and 43.13 ps (FF)
     - 68.75 ps, 43.13 ps
   * - drop within 0.01 points of 1.19% and 1.27%
     - 1.19%, 1.27%
   * - power at TT at most 142.8 mW
     - 139.15 mW
   * - SIGNOFF PASS for ``mxu_tile_1200``, ``mxu_1200`` and
       ``mxu_1200_pending``, ``make signoff`` exiting 0
     - SIGNOFF PASS for all three in the clean-checkout run of 615366b
       (run 59, ``runs/release.rst``), ``make signoff`` exit 0, ``make
       handoff`` exit 0

What stays open in release 1.3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean checkout of 615366b placed beside the locked limits, ``make
signoff`` took 77.9 minutes on 8 threads and ``make handoff`` 1.1 minutes.

Every open point of release 1.3.1 at 1.2 GHz stands but the ``PENDING``
miss, which ``signoff/pending`` no longer lists, and:

* Sign-off's mutant figure counts four survivors of the change's draw, whose
  covers are a bound check and three proofs of the project's, and the group
  proof rests on a premise checked in simulation, not proved
  (``runs/verification.rst``).
* The stage routes the changed nets on M2 and M3 alone, and reroutes each
  changed net whole, so M4 and V3 change where a changed net ran there.
* A direct proof of the edited netlist against the patched sources finds no
  relation between the registers; the proof goes through the patched
  sources' synthesis instead (``tools/README.rst``).

Testbench revision on release 1.3.1 at 1.2 GHz
----------------------------------------------

The revision is commit 18a47ae. It changes the testbench, the
specification's text and the checks, not the design: its RTL, layouts and
hand-off views are those of release 1.3.1 at 1.2 GHz (commit 0e1811f), and
``VERSION`` reads ``0x00000103``. The specification now gives the core edge of each change
that the status transfer carries and the rule for reading it, and the bench
checks every status read against it in every run, with a ninth run that
sweeps the resets over the start and status transfers. Sign-off passes at
both levels with the new bench. The new checks find one miss of the design:
``PENDING`` falls up to 16.9 fabric cycles after the acceptance of a start,
against the specification's 12. It stands in ``signoff/pending``, and its fix
is a later change of the RTL.

Release 1.3.1 at 1.2 GHz
------------------------

Release 1.3.1 at 1.2 GHz is commit 0e1811f. It is release 1.3 at 1.2 GHz
with its tile laid out again for less power, in the same slot and with the
same function, programming model, levels, outline, pins and grid.
``VERSION`` still reads ``0x00000103``; the revision is told apart by its
tile's layout and the hand-off's views and ``MANIFEST``. The top keeps the
grade's layout, laid out on the views of the grade's tile, which make builds
from the grade's release commit, and takes the revised tile's GDS, views and
power. Release 1.3 at 1.2 GHz stays buildable from its commit, 04a069b.

Changes since release 1.3 at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The tile's synthesis prices power at the activity of the workload at the
  first tile's ports, with a late derate of 6% in place of 10%, read from
  the grade's path groups; it puts in no clock gates of its own.
* Placement and repair price the same workload's power and give slack
  beyond their aim for power and area; a threshold recovery after global
  routing moves logic off the critical paths to slower thresholds and keeps
  20 ps of setup on the routes' estimate.
* The tile's clock tree is sized for its load and balanced again on the
  routed tile's extraction, and its mean insertion delay is brought back to
  the grade's tile, which ``make check-insertion`` holds within 5 ps before
  the top is signed off.
* The top reads each tile's power from the tile's own signed-off run, not
  from a typed figure.
* New checks and measures with their bad inputs: the power breakdown, the
  register groups' activity, the delay-annotated toggle count, the
  insertion delay and the clock-gate check.

Figures against the revision's targets (``runs/power_recovery.rst``):

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - tile power at TT under the workload at most 8.07 mW
     - 7.62 mW (6.35 pJ per core cycle), 10.3% below 8.49 mW
   * - top power at most 142.8 mW, its own share at most 18.33 mW
     - 139.22 mW (116.0 pJ), own share 18.33 mW
   * - setup at SS at least +15 ps, hold at FF met
     - tile +21.6 and +11.2 ps, top +32.5 and +4.2 ps
   * - core-clock spread within 100 ps, SRAM clock pins included
     - 68.75 ps at SS, 43.13 ps at FF
   * - tile insertion delay within 5 ps of run 49's
     - largest difference +3.99 ps (FF spread)
   * - SLVT at most 25% of each level's cells
     - tile 7.4%, top 10.1%
   * - drop within 0.5% (tile) and 1.5% (top) per rail
     - tile 0.30% and 0.35%, top 1.19% and 1.27%
   * - tile standard-cell area at most 2,390.8 µm²
     - 2,337.3 µm²

``make signoff`` builds the revised tile, the grade's tile from its commit,
the top on the grade's tile and release 1.1 from its commit, runs the
project's own checks with their bad inputs, signs off the tile, breaks its
power down and counts its toggles, and signs off the top. ``make handoff``
delivers the revision's views with a ``MANIFEST`` that names the revision.
On a clean checkout of 0e1811f placed beside the locked limits, ``make
signoff`` gives SIGNOFF PASS for both levels with the lock check run, and
the project's own checks pass; ``make handoff`` then delivers the views
(run 55, ``runs/release.rst``).

Release 1.3 at 1.2 GHz
----------------------

Release 1.3 at 1.2 GHz is commit 04a069b. It is release 1.3's
function, ``VERSION`` included, laid out again at both levels for a core
clock of 833.33 ps at SS, 0.63 V and 100 °C, as a second speed grade that
drops into the slot of release 1.3. The levels are ``mxu_tile_1200`` and
``mxu_1200``, built from the modules ``mxu_tile`` and ``mxu`` and signed off
by ``signoff/mxu_tile_1200.toml`` and ``signoff/mxu_1200.toml`` with their
locked limits. ``VERSION`` reads ``0x00000103`` in both grades.

``make signoff`` builds both levels of the grade and release 1.1 from its
commit (the start of the top's frozen abstract, and the tile's pins), runs
the project's own checks with their bad inputs, and signs off both levels.
``make handoff`` delivers the grade's views with a ``MANIFEST`` that names
the grade and release. The 1.125 GHz releases are built from their commits:
1.0 (``4440d4d``), 1.1 (``937af92``), 1.2 (``39baf6c``) and 1.3
(``09b5652``), each by ``make signoff`` and ``make handoff`` in a clean
checkout. On a clean checkout of 04a069b placed beside the locked limits,
``make signoff`` gives SIGNOFF PASS for both levels with the lock check run,
and the project's own checks pass; ``make handoff`` then delivers the views
(run 52, ``runs/release.rst``).

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.3's patch is folded into the RTL and testbench, and the
  testbench so folded is locked; the metal-only stage stays for a later
  change, with a patch of its own as input.
* Each constraints file takes the core period from one variable; the tiles'
  20% share, the scan budgets and the crossings' bound follow it, and the
  top's port budgets keep their picoseconds.
* The tile keeps the 1.125 GHz grade's outline and release 1.0's pins as
  fixed inputs; synthesis at 833.33 ps closes it without sizing or threshold
  swaps beyond the flow's own repair, useful skew or RTL changes.
* The top keeps the abstract, grid and bumps of releases 1.1 to 1.3, and its
  spare clusters stand where release 1.2 put them.
* ``make test`` also runs the locked bench at 888.89 ps and 784.31 ps, so
  that the crossing runs keep their phase walk.

Figures against the grade's targets (``runs/grade_1200.rst``):

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
   * - setup at SS and hold at FF in every mode and corner
     - tile +34.4 and +10.3 ps, top +41.9 and +4.2 ps
   * - core-clock spread within 100 ps, SRAM clock pins included
     - 68.75 ps at SS, 43.13 ps at FF
   * - SLVT at most 25% of each level's cells
     - tile 8.0%, top 10.1%
   * - drop within 0.5% (tile) and 1.5% (top) per rail
     - tile 0.26% and 0.28%, top 1.19% and 1.27%
   * - energy per core cycle at most 5% above 119.6 pJ
     - top 146.16 mW (121.8 pJ, +1.8%), tile 8.49 mW (7.08 pJ, +4.5%)
   * - tile cell area within 5% of release 1.0's
     - 2,390.8 µm², +2.6%
   * - the top's cells by origin beside release 1.2's
     - 32,346 against 31,839; only the hold cells grow by more than 10%
       (1,680 to 2,171), explained in the run record

What stays open at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's hold margin at FF is 4.2 ps, and the tile's power is 8.49 mW
  against its bound of 8.53 mW.
* The hold cells grow from 1,680 to 2,171, since the grade's tree clocks the
  weight read registers ahead of the spine registers at FF.
* The bench has no direct check of the status handshake's 12-cycle latency,
  and two handshake mutants pass at every clock ratio.
* W2 stays open: release 1.3's metal-only change altered the masks of M4, M5,
  V3 and V4 by routing its changed nets again in whole. The grade is laid
  out from its sources and makes no metal-only change, but the stage that a
  later change would use still routes a changed net in whole.
* Every other open point of release 1.3 stands.

Release 1.3
-----------

Release 1.3 of Hamal-MXU is commit 09b5652. It adds the read-only register
``VERSION`` at ``0x014``, which reads ``0x00000103``, so that software can
tell the release and whether ``CTRL.INJECT`` exists. Releases up to 1.2
answer ERROR there. Nothing else changes, in any mode.

The change is made in metal alone on the routed top of release 1.2: spare
cells of the host cluster are connected where they stand, and only the
changed nets are routed again. No cell is added, removed, moved or resized,
and the tile, the abstract, the power grid, the clock tree and the scan chains
are those of 1.2. The sources and scripts of 1.2 stay as they are, so make
rebuilds its top; the RTL and testbench change is ``eco/version.patch``,
which make applies to a copy. ``make version-final`` takes the difference by
proof, maps it onto the spares, edits, proves and routes the top. The change
is signed off as ``mxu_version`` (``signoff/mxu_version.toml``) with the
top's locked limits, the 1.2 top as its frozen start, and the release's
targets as goals.

``make signoff`` rebuilds the tile, the top of release 1.2 (and release 1.1
from its commit, the start of 1.2's frozen check) and the change, runs the
project's own checks with their bad inputs, and signs off ``mxu_tile``,
``mxu`` and ``mxu_version``. ``make handoff`` delivers the top of 1.3 beside
the tile of 1.0, with a ``MANIFEST`` that gives each file's release. On a
clean checkout of that commit placed beside the locked limits, ``make
signoff`` gives SIGNOFF PASS for all three with the lock check run, and the
project's own checks pass (run 46, ``runs/release.rst``).

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``VERSION`` at ``0x014``, fabric side, read-only, in the interface
  specification, and the testbench checks it (reads, writes, sizes,
  misaligned addresses, fabric and core reset).
* 16 of the host cluster's spares are used (1 INV, 5 NAND2, 5 NOR2, 4 XOR2,
  1 AO22). The minor number's four low bits stand on XOR2 cells that a later
  metal-only change can set by connections alone.
* 42 nets are routed again, and the masks of M1 to M5 and V1 to V4 change.
* Against release 1.2 (run 42): setup +102.3 ps and hold +9.3 ps as
  before, spread 72.25 ps at SS, drop 1.121% and 1.225%, power 134.55 mW (``runs/eco_version.rst``).

What stays open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* M4, M5, V3 and V4 change only because the changed nets' old wires are
  removed and routed again in whole; keeping them stopped the router.
* An ERROR at ``0x014`` cannot tell release 1.0 from 1.1 or 1.2.
* Every open point of release 1.2 stands.

Release 1.2
-----------

Release 1.2 of Hamal-MXU is commit 39baf6c. It lays the top out again
from its sources, with the checker self-test of release 1.1 folded into the
RTL, the model and the testbench, and gives the top spare cells for
metal-only changes. The function, the ports and the abstract are those of
release 1.1: the outline, the pins with their layers, shapes and places, and
their order are unchanged, and sign-off's frozen check compares them with
release 1.1 built from its commit. The tile is that of release 1.0.

``make signoff`` rebuilds the tile, release 1.1 (from its commit, in a
worktree under the build folder) and the top, runs the project's own checks
with their bad inputs, and signs off ``mxu_tile`` and ``mxu``. ``make
handoff`` delivers the top of 1.2 beside the tile of 1.0, with a
``MANIFEST`` that gives each file's release. On a clean checkout of that
commit placed beside the locked limits, ``make signoff`` gives SIGNOFF PASS
for both levels with the lock check run, and the project's own checks pass
(run 42, ``runs/release.rst``).

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The self-test is in the sources; the release 1.1 patch, its make targets
  and its sign-off configuration are gone. The ECO rules stay for a later
  change and take its patch as ``ECO_PATCH``.
* The top is laid out again: hold repair pads only the ends under its
  margin, setup repair aims at 70 ps, placement keeps only its later timing
  pass's buffering, the signal wires are estimated as M6 and M7, the link's
  stages stand at one and two thirds of the width, and a last hold repair
  reads sign-off's own extraction of the routed top.
* Against release 1.1: hold cells 3,518 to 1,680, repair buffers 12,826 to
  10,133, setup at SS +31.4 to +102.3 ps, hold at FF +3.9 to +9.3 ps, spread
  91.6 to 72.3 ps, power 134.72 to 134.55 mW (``runs/top_respin.rst``).
* 248 spare cells (inverters, NAND2, NOR2, XOR2, AO22 and scan flops of both
  clocks) beside the checker, the host, the sequencer and the output stream.
* The top's scan chains change length and polarity.
* The flat timing reads sign-off's extraction of both levels and holds the
  spread to 91.6 ps as well as to the specification's 100 ps.
* ``make count-cells`` counts the top's cells by origin beside release 1.1's.

What stays open in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The repair buffers fell by 21%, not by the third that the release aimed at
  (``signoff/pending``).
* The load port's input bits each pay their hold with a delay cell, since
  their registers are clocked at the tree's balance.
* The SRAMs' lead after the clock tree step lies between 19 and 47 ps at SS.
* Sign-off counts each SRAM's power twice, in both releases' figures.
* Every other open point of releases 1.0 and 1.1 below stands, except the
  self-test fields' repair buffers and the ECO's thin setup slack.

Release 1.1
-----------

Release 1.1 of Hamal-MXU is commit 937af92. It adds the checker
self-test of the *Hamal-MXU interface* (section "Checker self-test"):
``CTRL`` bit 1 ``INJECT`` and bits 7:2 ``INJECT_BIT`` start a pass in which
one bit of every predicted sum of the first group is inverted ahead of the
compare, so that software can walk the compare's 48 bits in the field. No
port changes.

The change is an ECO on the routed top of release 1.0. The tile, the
outline, the pins, the power grid and the clock tree are those of 1.0, and no
released cell moved, was removed or was resized. The sources of 1.0 stay as
they are, so ``make`` still rebuilds the 1.0 databases; the RTL, model and
testbench change is the patch ``eco/inject.patch``, which ``make`` applies to a
copy. ``make eco-final`` synthesizes the patched RTL, finds the patch by
simulating the routed and the new netlist, copies it into the routed top,
places, repairs and routes only the new logic and finishes the layout with
the flow's own steps. The ECO is signed off as ``mxu_inject``
(``signoff/mxu_inject.toml``) with the same locked limits, the 1.0 top as its
frozen start, and goals of no moved cell and at most 400 added.

``make signoff`` rebuilds both levels of 1.0 and the ECO, runs the project's
own checks on both tops, and signs off ``mxu_tile``, ``mxu`` and
``mxu_inject``. ``make handoff`` delivers the top after the ECO beside the
tile of 1.0, with a ``MANIFEST`` that gives each file's release. On a clean
checkout of that commit placed beside the locked limits, ``make signoff``
gives SIGNOFF PASS for all three with the lock check run, and the project's
own checks pass (run 26, ``runs/release.rst``).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``CTRL`` gains ``INJECT`` and ``INJECT_BIT``. 15 flops (the start
  snapshot's 7, the core copy's 7 and the checker's test-group flag), a
  6-to-48 decoder and one XOR on each input of the expected-sum register.
* The testbench gains the ``inject`` run: a walk of ``INJECT_BIT``, an aimed
  walk that plants a real error cancelling the inverted bit, starts queued
  behind self-test passes, a real mismatch in a later group and each reset
  swept over the start transfer.
* The ECO added 298 cells (15 flops, 136 gates, 133 repair buffers, 14 delay
  cells) and rerouted 394 nets. The top's setup slack at SS fell from +71.6 to
  +31.4 ps, on the expected-sum register; hold, drop and power are as in 1.0
  (``runs/eco_inject.rst``).
* The tile's layout settings no longer take the top's values, so ``make
  signoff`` lays out each level once.

What stays open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every open point of release 1.0 below stands, and:

* The injection lies after the queue and the pixel select, so the self-test
  covers the compare, the count, the fault pulse and the log, but not the
  predicted sums' storage.
* 133 buffers carry the copied fields from the host by the SRAM band to the
  checker in the spine.

Release 1.0
-----------

Release 1.0 of Hamal-MXU is commit 4440d4d. It is the INT8 convolution
engine of the *Hamal-MXU plan* at four pixels per tile, hardened in ASAP7 for
1.125 GHz at the slow corner: the tile ``mxu_tile``, placed eight times, and
the top ``mxu`` with its nine SRAMs. ``make signoff`` on a clean checkout of
that commit gives SIGNOFF PASS for both levels, and the project's own checks
pass (run 23, ``runs/release.rst``).

Contents
~~~~~~~~

The release holds the sources from which ``make`` rebuilds every result:

* the specification (*Hamal-MXU interface*), the plan, the review table and
  the integration notes;
* the RTL of both levels, the reference model, the self-checking testbench
  and the SRAM simulation models;
* the constraints of each level by mode, the synthesis script, and the
  layout scripts by stage: floorplan, power grid, scan, placement, clock tree,
  repair, routing, fill, views and hand-off constraints;
* the project's own checks: flat timing of both levels, scan shift through
  every chain, the four-state check and the floorplan check, each with bad
  inputs that must fail it;
* the sign-off configurations with the locked limits, and the run records.

``make handoff`` builds the views that chip integration takes into
``build/handoff``: the routed database and DEF, GDS, LEF, Liberty at SS, TT
and FF, netlist and SPEF of both levels, one SDC per mode and level written
from the final layout, and the flat timing report at SS and FF. The
*Hamal-MXU integration notes* list each view and what it rests on.

Changes since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs are clocked ahead of the registers that launch into their
  inputs, and the scan chains are ordered by clock net after the clock tree.
  The top's hold cells fell from 6,701 to 3,504 and the tile's from 731 to
  268.
* The top's M5 straps stand every 2.7 µm and its M8 and M9 straps are 2 µm
  wide. The top's drop fell from 1.44% and 1.38% to 1.23% and 1.18%.
* The RTL's internal assertions are back, each waiting for its domain's
  first reset; the netlists are unchanged.
* The flat timing reports the weight and SRAM paths beside the stall and
  broadcast paths, and counts the SRAMs' clock pins in the spread.

What stays open
~~~~~~~~~~~~~~~

* The SRAMs have typical-only timing views and no layout. Every figure that
  rests on them is an estimate, their setup and hold checks carry no derate,
  and they are black boxes in DRC and LVS.
* The top holds 3,504 hold cells, mostly on the data inputs of the load port
  and the fabric link and on paths between gated branches of its clock tree.
* The core clock's spread across the hierarchy is 91.4 ps at SS against
  100 ps.
* Reordered scan chains end up to about 300 µm from their ``scan_out``
  ports.
* Metal density fill is not done, and the kit has no antenna rules.
* In ``shift`` mode the read-back of the hand-off constraints cannot judge
  untimed endpoints behind clock gates.
* One mutant of the tile survives that no check can see.
