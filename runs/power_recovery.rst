Release 1.3.1 at 1.2 GHz
========================

Release 1.3.1 at 1.2 GHz lays the grade's tile out again for less power, with
the same sources, levels, outline, pins and grid. The top keeps the grade's
layout: it is laid out on the views of the grade's released tile (run 49),
which make builds from the grade's release commit, and its final DEF and
netlist come out byte for byte those of the grade's release run (run 52).
It then takes the revised tile's GDS, views and power. The grade's figures
are those of run 52. The revised tile is run 53, the top's sign-off on it
run 54, and the release run on a clean checkout of commit 0e1811f run 55,
whose figures equal those of runs 53 and 54.

Where the power went
--------------------

``make power-breakdown`` breaks a tile's sign-off power down from the
instance table and the activity of sign-off's own run. The full tables are
``runs/tile_power_run49.rst`` (the grade's tile) and
``runs/tile_power_run53.rst`` (the revised tile), both written by
``flow/power_breakdown.py``. By class and by the largest units, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Run 49
     - Run 53
     - Change
   * - clock network (buffers and gates)
     - 1.178
     - 1.023
     - −0.155
   * - registers
     - 3.009
     - 2.983
     - −0.026
   * - combinational logic
     - 4.306
     - 3.616
     - −0.690
   * - of which repair buffers
     - 0.800
     - 0.498
     - −0.302
   * - multipliers with product registers
     - 4.318
     - 3.905
     - −0.413
   * - accumulators
     - 3.113
     - 2.697
     - −0.416
   * - every other unit
     - 1.062
     - 1.020
     - −0.042
   * - total
     - 8.493
     - 7.622
     - −0.871

By kind, internal power fell from 4.764 to 4.345 mW, switching from 3.712 to
3.265 mW and leakage from 0.017 to 0.013 mW.

``make register-activity`` follows the first tile's register groups through
the workload's passes (8,421 core cycles from 950 to 7,967.5 ns, the same
sources in both runs):

.. list-table::
   :header-rows: 1

   * - Group
     - Clock runs (cycles)
     - Word changes (cycles)
   * - inputs, weights, products, accumulators
     - 8,192 (97.3%)
     - 8,191
   * - shadow registers
     - 32
     - 31
   * - requantizer output, drain select
     - 1,024
     - 1,023
   * - control flags
     - 8,421
     - 136
   * - shift register
     - 8,421
     - 1
   * - one accumulator's bits 16 to 23, mean of 32
     - 8,192
     - 566 (6.9%)

Only the control flags and the shift register clock while their word holds,
which the plan explains, and within the accumulators the upper bytes, whose
gate would need the adder's carry ahead of the gate's clock. No RTL was
changed.

The levers
----------

Each change was judged by sign-off's power check on a routed tile in a build
folder of its own (``--only power,slack,clocks,electrical,size``). The
trials in the order they were run:

#. The recovery stage as first written, ``repair_timing -recover_power`` on
   the global routes with 20 ps kept, changed no cell: 8.492 mW. The stage
   became a threshold recovery of its own (below).
#. Placement and repair priced for the workload's power at the tile's ports
   (the layout tool's power test, fed by ``make``'s dump of the first tile's
   ports, 2 µs of the workload) and told to give slack beyond their aim for
   power and area: 8.379 mW, setup +38.3 ps, 2,401.9 µm².
#. Synthesis with a power weight and the same workload's activity, late
   derate unchanged at 10%: 8.166 mW, 2,406.7 µm². SLVT in the synthesized
   netlist fell from 2,813 cells to 168.
#. Both: 8.035 mW, but 2,424.2 µm², over the area target. With the
   threshold recovery added, 7.983 mW.
#. The late derate at 8%: 8.235 mW, 2,393.9 µm²; its clock tree came out at
   1.27 mW (221 buffers) against 1.13 mW before, a spread between runs of
   the tree alone of about 0.15 mW.
#. A slew aim of 65 ps for the tree: 8.218 mW and 6.3 ps of hold, no gain;
   dropped.
#. The tree's buffers sized down to their load: 7.853 mW, but the
   registers' spread at SS grew from 13.2 to 44.8 ps, which the top's
   balance does not allow (L3).
#. The synthesized netlists of trials 3 to 7 held one clock gate that
   synthesis had put in itself (``clockgate$_1``, an ICGx3 at SLVT), which
   L2 forbids: a power weight turns clock gating on. Synthesis now turns it
   off, and ``make check-clock-gates`` fails a netlist with such a gate.
#. The late derate at 6% without the gate: 7.727 mW, 2,348.6 µm², setup
   +28.7 ps. Its tree had 33.8 ps of skew straight out of the tree builder,
   whose skew limit of 20 ps binds nothing once its reserve for routing
   (35 ps) exceeds it; a limit of 50 ps gave 35.2 ps as well.
#. The tree balanced after it was built, on estimated wires: each buffer,
   from the leaves up, takes the cell that clocks its registers nearest to
   the tree's latest register without passing it, within the slew aim. The
   routed spread was still 21.1 ps, since the estimate misjudges the clock
   wires.
#. The same balance on the routed tile's extraction, in the stage that
   brings the mean back: 16.0 ps, but a hold miss of 4.2 ps at FF into
   ``reset_n``, whose clock came later; the stage now ends with a hold
   repair.
#. Cells of two thresholds and the delay cells in the balance: 11.1 ps at
   SS but 15.6 ps at FF, since they scale differently between the corners.
   The balance keeps to the tree's own threshold.
#. The mean brought back by the root's size and threshold bent the timing
   view's clock-tree rows (5.6 ps at a 40 ps slew); it is now brought back by
   the root's ten loads, all to one cell, ahead of the balance.
#. The recovery gave back the moves on the worst paths that took them under
   its margin (N7). This is run 53.

Each lever's gain on its own is the change when it alone is left out of run
53's settings, on the same sources:

.. list-table::
   :header-rows: 1

   * - Left out
     - Power (mW)
     - Gain
     - Setup at SS
     - Cell area (µm²)
   * - nothing (run 53)
     - 7.622
     -
     - +21.6 ps
     - 2,337.3
   * - the workload's power in placement and repair
     - 7.674
     - 0.052
     - +13.8 ps
     - 2,317.8
   * - the power weight and activity in synthesis
     - 7.866
     - 0.244
     - +21.8 ps
     - 2,349.2
   * - the late derate at 6% (10% as in the grade)
     - 8.028
     - 0.406
     - +17.8 ps
     - 2,416.7
   * - the tree sized for load and balance
     - 7.745
     - 0.123
     - +29.6 ps
     - 2,344.5
   * - the threshold recovery
     - 7.692
     - 0.070
     - +34.6 ps
     - 2,338.1

The gains add up to 0.895 mW against the 0.871 mW that all of them give
together. The mapping (derate and power weight) gives three quarters of it,
the tree a seventh. Without the power test in placement and repair the tile
misses the setup goal (+13.8 ps), with 19.5 µm² less area; why the test
leaves more setup slack was not looked into. The threshold recovery
spends 13 ps of setup for 0.07 mW. Hold stays between +9.6 and +11.2 ps in
every run.

The budget gave the mapping 0.25 mW, the placement and repair 0.10, the
threshold recovery 0.07 and the clock 0.05, 0.47 mW in all; the levers
together gave 0.87 mW.

Both measures of power
----------------------

Sign-off counts no glitches. ``make tile-toggles`` replays the first tile's
recorded ports on the routed netlist over 4,000 cycles of the workload, once
with the SDF of the typical corner and once without delays, and weighs each
net's transitions by its wire and pin capacitance. Switched load per core
cycle in fF, with delays and without:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 49
     - Run 53
     - Change
   * - multipliers with product registers
     - 10,264 / 8,620
     - 9,124 / 7,664
     - −11.1% / −11.1%
   * - accumulators
     - 5,067 / 4,381
     - 4,269 / 3,618
     - −15.7% / −17.4%
   * - requantizer
     - 363 / 291
     - 346 / 279
     - −4.7% / −4.1%
   * - whole tile
     - 16,718 / 14,313
     - 14,767 / 12,585
     - −11.7% / −12.1%

Glitches make 26.4% of the transitions of run 49 and 25.6% of run 53. The
same make target also takes the power that each replay's activity gives at
TT on the sign-off run's layout and extraction, so that glitches count in
the one with delays: 11.545 mW with delays and 9.635 mW without for run 49,
10.249 and 8.641 mW for run 53 (the stretch lies inside the workload's
passes, so both lie above sign-off's figure for the whole run). Both
measures fall in each changed unit and for the tile, so the revision's gain
is claimed.

The same replay on the runs that leave one lever out, each against run 53
(power over the stretch in mW with delays and without; switched load of the
multipliers, accumulators and requantizer with delays):

.. list-table::
   :header-rows: 1

   * - Left out
     - Sign-off power
     - Power with delays
     - Power without
     - Switched load with delays, three units
     - Claimed
   * - the workload's power in placement and repair
     - 7.674 (run 53 0.052 less)
     - 10.111 (run 53 0.138 more)
     - 8.703 (0.061 less)
     - 8,887, 4,301, 349 fF (+2.7%, −0.7%, −0.9%)
     - no: the multipliers switch more with delays
   * - the power weight and activity in synthesis
     - 7.866 (0.244 less)
     - 10.392 (0.143 less)
     - 8.913 (0.271 less)
     - 8,968, 4,177, 340 fF (+1.7%, +2.2%, +1.8%)
     - yes, on power; the units switch about 2% more load, at lower
       thresholds' internal energy
   * - the late derate at 6%
     - 8.028 (0.406 less)
     - 10.928 (0.679 less)
     - 9.103 (0.462 less)
     - 9,436, 4,911, 347 fF (−3.3%, −13.1%, −0.3%)
     - yes
   * - the threshold recovery
     - 7.692 (0.070 less)
     - 10.263 (0.014 less)
     - 8.720 (0.079 less)
     - 9,067, 4,275, 348 fF (+0.6%, −0.1%, −0.6%)
     - yes, 0.014 mW with delays

The workload's power in placement and repair saves 0.052 mW by sign-off but
costs 0.138 mW once glitches count, so its gain is not claimed. It is kept,
since the run without it missed the setup goal. The tree's sizing and
balance (0.123 mW by sign-off) changes no arithmetic and was not replayed.

The clock tree
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 49
     - Run 53
   * - tree buffers
     - 206: 75 BUFx12, 110 BUFx8, 21 BUFx4
     - 226: 58 BUFx4, 47 BUFx5, 42 BUFx3, 42 BUFx2, 16 BUFx8, 8 BUFx10 at
       SLVT (the root's loads), 7 BUFx12 and 6 others
   * - tree wire at the builder's estimate
     - 6,366 µm
     - 6,899 µm
   * - clock network's power
     - 1.178 mW
     - 1.023 mW
   * - worst slew at a register, TT
     - 27.1 ps
     - 43.7 ps (limit 60)

The tree builder gave 33.8 ps of skew; after the balance on the extraction
the registers' late arrivals spread over 13.2 ps at SS, and the root's loads
took BUFx10 at SLVT to bring the mean back by 8.2 ps (``10_trim.log``).

The tile's insertion delay against run 49's (``make check-insertion``, from
the views, one corner a session), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 49
     - Run 53
     - Change
   * - SS, registers' late arrival, mean and spread
     - 186.58, 13.22
     - 189.23, 14.63
     - +2.64, +1.41
   * - SS, early, mean and spread
     - 159.04, 9.79
     - 160.78, 12.45
     - +1.74, +2.66
   * - FF, late, mean and spread
     - 110.28, 7.77
     - 109.70, 11.76
     - −0.57, +3.99
   * - FF, early, mean and spread
     - 94.83, 6.12
     - 94.15, 9.61
     - −0.68, +3.49

The clock-tree rows of both views are held up to the slew that the top's
tree gives the tiles' clock pins (44 ps at SS, 26 ps at FF): all 30 judged
figures lie within 5 ps, the largest difference +3.99 ps.

The layout
----------

The tile's picture shows free room where the placer's density target (0.65)
over a core at 62% has least pull: the top rows beyond the shadow registers,
and the rows of the requantizer and configuration along the south edge,
whose right end has no pins (the cells there stand at 35% to 57% of the
area, against about 60% in the array). Run 49 had the same at its south
rows and a gap between the multipliers' clusters 36 to 45 µm up. The outline
and pins are fixed inputs, so the floorplan is kept. The revised tile's picture
is ``doc/figures/mxu_tile_1200_recovered_layout.png`` (``make pictures``, run
53); the top's is the grade's, ``doc/figures/mxu_1200_layout.png``, since its
DEF is the same.

The top
-------

The top's layout is the grade's. Flat timing on sign-off's extraction with
the revised tile, in ps:

.. list-table::
   :header-rows: 1

   * - Section
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - stall replicas to the tiles' clock-gate enables
     - +162.7 (+201.8)
     - +240.6 (+259.1)
     - +489.2 (+502.8)
     - +107.6 (+122.0)
   * - broadcast to the tiles' input registers
     - +341.1 (+353.8)
     - +151.4 (+129.8)
     - +596.1 (+589.4)
     - +56.7 (+51.6)
   * - weight path, SRAM to the tiles' weight registers
     - +150.0 (+185.1)
     - +15.5 (+15.5)
     - +425.9 (+425.9)
     - +4.2 (+4.2)
   * - SRAM inputs and reads
     - +132.5
     - +86.2
     - +410.6
     - +11.3
   * - core-clock spread, registers and SRAM clock pins
     - 68.75 (68.75)
     -
     - 43.13 (43.13)
     -

The grade's figures are in brackets. The stall path lost 39 ps at SS, since
the revised tile clocks its gates earlier (73.6 ps against 84.4 ps at the
earliest, SS), and keeps 162.7 ps. The weight path's 4.2 ps at FF lies
between the top's column registers and its tile-port registers and does not
change; from the tile-port registers into the tiles' weight registers it
holds by 59.4 ps (50.8 ps before). No report called for an ECO.

The top's sign-off on the revised tile (run 54) gives SIGNOFF PASS at
139.22 mW. Sign-off reads each tile at the 7.622 mW of its own run (its power
note), and its levels check finds run 53 passed on the same GDS. The top's
worst functional setup path (+41.9 ps at SS, the load port) is the grade's;
the worst setup is now a tile's scan output timed in the functional mode,
+32.5 ps, whose clock-to-output in the revised tile's view is longer. The
tile's view states a minimum period of 816.8 ps at its clock pin (804.7 ps in
the grade), which the top holds against 833.33 ps by 16.5 ps.

``make count-cells`` on the top with run 54's power
(``runs/cells_release_1_3_1.rst``) finds every cell by origin as in the
grade, and the top's own share at 18.326 mW against 18.329 mW: the clock
network 3.860 mW (3.856), registers 7.098 (7.098), logic 2.123 (2.126),
repair buffers 4.810 (4.814), hold cells 0.382 (0.382), spares 0.053 (0.053).
The eight tiles count 60.98 mW against 67.92 mW and the SRAMs 59.92 mW in
both.

Against the grade
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52 (grade)
     - Run 53 and 54
   * - setup at SS, tile and top
     - +34.4, +41.9 ps
     - +21.6, +32.5 ps
   * - hold at FF, tile and top
     - +10.3, +4.2 ps
     - +11.2, +4.2 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 68.75, 43.13 ps
     - 68.75, 43.13 ps
   * - tile's mean insertion delay, SS and FF (late)
     - 186.6, 110.3 ps
     - 189.2, 109.7 ps
   * - SLVT share, tile and top
     - 8.0%, 10.1%
     - 7.4%, 10.1%
   * - drop, tile VDD and VSS
     - 0.26%, 0.28%
     - 0.30%, 0.35%
   * - drop, top VDD and VSS
     - 1.19%, 1.27%
     - 1.19%, 1.27%
   * - power, tile and top
     - 8.49, 146.16 mW
     - 7.62, 139.22 mW
   * - energy per core cycle, tile and top
     - 7.08, 121.8 pJ
     - 6.35, 116.0 pJ
   * - tile's standard-cell area
     - 2,390.8 µm² (63.3%)
     - 2,337.3 µm² (61.9%)
   * - tile's cells: synthesized, placed
     - 13,544, 14,953
     - 13,062, 14,530
   * - tile's wire
     - 74,159 µm
     - 68,614 µm
   * - top's cells by origin
     - 32,346
     - 32,346, the same in each origin

The tile's drop rose with its power falling, since the worst point moved to a
clock leaf among the accumulators (27.6, 31.3 µm); it stays within 0.5%.

What was not done or not checked
--------------------------------

- The accumulators' upper bytes clock while they hold (one word's upper
  byte changes in 6.9% of its clocked cycles); a gate of their own needs the
  adder's carry ahead of the gate's clock and an RTL change, which this
  revision does not make.
- The top's own share of power has no figure of sign-off's and is taken
  from ``make count-cells``, not from a goal.
- The tile's setup margin fell from 34.4 to 21.6 ps and its clock slew rose
  to 43.7 ps at TT, both within their targets.
- The bench's coverage of the status handshake's latency is unchanged, and
  so is its weakness (two mutants pass at every ratio).
