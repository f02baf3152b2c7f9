Release 1.2: the top laid out again
===================================

Release 1.2 lays the top out again from its sources, with the checker
self-test folded into the RTL, the model and the testbench. The tile is that
of release 1.0, and the top keeps the abstract of release 1.1. The targets
are set against release 1.1 by one count of the top's cells by origin
(``make count-cells``, ``flow/count_cells.tcl``), which runs on both
releases' databases alike.

Baseline: release 1.1
---------------------

``make release-1.1`` builds release 1.1 from commit 937af92 in a worktree of
the build folder, in about two minutes. Its top's DEF is byte for byte that
of the release run of 1.1 (run 26). The count of that database, with the
power of the release run's own sign-off (run 26), is in
``runs/cells_release_1.1.rst``. In short:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
   * - synthesized logic (registers, clock gates, other logic)
     - 18,532
   * - the ECO's logic (15 flops, 136 gates)
     - 151
   * - logic rebuilt by repair
     - 198
   * - clock tree and SRAM clock taps
     - 595
   * - hold cells (3,504 of the flow, 14 of the ECO)
     - 3,518
   * - repair buffers (10,830 placement, 774 load, 345 length, 311 input,
       433 output, 133 of the ECO)
     - 12,826
   * - the top's own cells
     - 35,820

The 12,826 repair buffers stand in the SRAM band (5,646) and in the spine
(6,579), with 601 more at the north row's outer edges and none in the
channels. By bus, the link takes 1,964 (``lnk_out_data`` 1,515 and
``lnk_in_data`` 449), the scan enable 883, the weight path 694 on the column
registers and about 1,400 on the SRAMs' write data, and the tile-port weight
registers, the broadcast, the predictor's sums and the output stream a few
hundred each. Nearly all come from timing-driven placement, whose first pass
plans buffers on every net of a placement that is still heaped together
(10,830 ``rebuffer`` cells, +32% of the cell area), and most of them lie on
long buses that cross the die: the link from the west to the east edge,
the weight and write data between the SRAM band and the spine, and the scan
enable to every flop. In the link both stages sat within 60 µm of its input
edge, so that the last stage drove 150 µm of wire to the east edge.

Of the 3,518 hold cells, 2,844 serve data inputs of the top's flops, 550
their scan inputs, 86 the SRAMs' inputs and 109 other pins. Half of them came
at global routing, where the flow padded every end, also those that met the
margin, for the wires to come.

The top's own power at TT under the workload is 17.54 mW of the run's
134.72 mW: clock network 3.44, registers 6.65, combinational logic 1.93,
repair buffers 5.09 and hold cells 0.43 mW. The tiles give 60.96 mW and the
SRAMs 56.21 mW.

Attempts
--------

Each run below is a layout of the top from its floorplan, on the tile of
release 1.0. Cells are counted by ``flow/count_cells.tcl`` on the final
database, slacks are the flow's own at the final step unless sign-off's are
named, and the spread is the flat timing's at SS.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 12 36

   * - Run
     - Change
     - Hold cells
     - Repair buffers
     - Result
   * - 27
     - the folded sources on the flow of release 1.1
     - 3,243
     - 12,873
     - setup +67.2 ps, hold +6.1 ps, spread 66.5 ps; the start of the
       attempts
   * - 28
     - placement keeps none of its own buffering, and its limit repair
       keeps the later steps' margins
     - 4,989
     - 8,125 placed, 10,604 at global routing
     - stopped: setup −7.9 ps at global routing, which added 2,500
       buffers for slew and length on the routed estimates
   * - 29
     - the link's stages at one and two thirds of the width, as the plan
       places them
     - 5,017
     - 13,500
     - the link's buffers 2,215 against 2,106: the buffering follows the
       wire's length, not the stages
   * - 30
     - the load port's and the link's entry registers clocked 30 ps at SS
       ahead of the mean, by their clock gates
     - 4,070
     - 12,910
     - more hold cells: global routing added 2,629 of them
   * - 31
     - hold margin at global routing 2 ps
     - 3,114
     - 12,873
     - one end under the margin took 1,837 delay cells: the repair pads
       every end near the margin for the wires to come
   * - 32
     - hold repair pads only the ends under its margin, 5 ps
     - 1,029
     - 12,808
     - hold +0.4 ps at the end: routing takes up to about 8 ps
   * - 33
     - as run 32, margin 10 ps
     - 1,314
     - 12,881
     - setup +46.0 ps, hold +4.4 ps
   * - 34
     - as run 33, setup repair aims at 70 ps
     - 1,267
     - 13,077
     - sign-off's slack: setup +100.2 ps, hold +3.5 ps
   * - 35
     - placement keeps only its later timing pass's buffering
     - 1,449
     - 11,178
     - setup +75.5 ps, hold +3.2 ps
   * - 36
     - pins copied from release 1.1, spare cells, hold margins of 15, 14
       and 12 ps
     - 2,537, 2,291, 1,920
     - 11,941, 12,166, 12,165
     - setup +44.5, +34.7 and +84.9 ps, on the load port's input paths,
       whose delay cells for the port hold take setup; 12 ps kept
   * - 37
     - signal wires estimated as M6 and M7, the layers of the long buses
     - 2,169
     - 9,935
     - setup +76.8 ps, hold +9.2 ps
   * - 38
     - signal wires estimated as M7 alone
     - 1,848
     - 10,602
     - more buffers at global routing; the clock tree step stopped first on
       a chain whose tail buffer also fed its flop's logic, which the scan
       reorder now handles
   * - 39
     - M6 and M7 with the link's stages at thirds
     - 1,678
     - 10,133
     - sign-off FAIL on hold at FF, −1.8 ps on two scan inputs, setup
       +102.3 ps, power 134.55 mW
   * - 40
     - repair priced for area, slack given to area, all buffer sizes, a
       fanout limit of 40
     - 2,353, 1,915, 2,168, 2,047
     - 10,175, 9,851, 10,127, 10,910
     - none near the target; left out
   * - 41
     - run 39 with a last hold repair on sign-off's own extraction of the
       routed top
     - 1,680
     - 10,133
     - SIGNOFF PASS for the tile (28 passed) and the top (30 passed), the
       goals and the frozen check included; setup +102.3 ps, hold +9.3 ps,
       power 134.55 mW, drop 1.12% and 1.23%

Runs 27 to 40 were made in a scratch copy of the repository with the
settings named, and run 41 in the repository itself, whose layout the release
commit builds.

Causes and fixes
----------------

**Hold cells.** The flow's hold repair padded every end near its margin, not
only those under it, to leave room for the wires to come. At global routing
that put 1,837 delay cells on a layout with one end under the margin (run
31). The flow now asks the repair to pad only the ends under the margin,
12 ps at placement and at global routing. Routing then took up to about
8 ps from an end, which the margin covers, but sign-off's own extraction
reads some clock leaves of the top up to 19 ps slower than the flow's. Two
scan inputs, on a chain's step from the column registers' gated tree to the
read registers', missed hold by 1.8 and 0.1 ps at FF (run 39). A last hold
repair now reads sign-off's extraction of the routed top
(``signoff run --only parasitics`` on the stage ``10_routed``), pads the ends
under 4 ps with every routed cell held, and routes only the nets that it
split: 2 delay cells (run 41).

Of the 1,680 hold cells, 1,352 serve data inputs of the top's flops, most of
them the load port's entry registers (about 1,100 ends), whose input ports
have a minimum delay of 0 from the mean arrival. Clocking those registers
early was left out (run 30, and the plan's section on the clock budget).

**Setup.** Setup repair aims at 70 ps at SS. The worst paths left are the
load port's, from its input ports through the delay cells of the port hold.

**Repair buffers.** The target of at most 8,551 (a third fewer than 12,826)
is missed. Placement now keeps only the buffering of its later timing pass,
made on a spread placement, and the signal wires are estimated as M6 and M7,
the layers that the long buses take; the buffers fell to 10,133 (−21%). The
link now has one repeater between stages and one port buffer each side, and
its stages stand at one and two thirds of the width. The rest follows the
buses' length: without the placement's buffering, routing needs the buffers
later and setup fails at global routing (run 28), and none of the repair's
own settings moved the count (run 40). The target stays in
``signoff/pending`` with this figure and cause.

Before and after
----------------

Release 1.1 is run 26 (its sign-off and this count), release 1.2 the release
run (run 42, ``runs/release.rst``), whose figures equal run 41's, each counted
with the power of its own sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - repair buffers at the top
     - 12,826
     - 10,133
     - at most 8,551: missed, pending
   * - hold cells at the top
     - 3,518
     - 1,680
     - at most 2,500
   * - top setup at SS (sign-off)
     - +31.4 ps
     - +102.3 ps
     - at least +60 ps
   * - top hold at FF (sign-off)
     - +3.9 ps
     - +9.3 ps
     - at least +3.9 ps
   * - core-clock spread across the hierarchy at SS, with the SRAMs
     - 91.6 ps
     - 72.3 ps on sign-off's extraction (65.2 ps on the flow's)
     - at most 91.6 ps
   * - power at TT under the workload
     - 134.72 mW
     - 134.55 mW
     - at most 134.72 mW
   * - the top's own cells (spares apart)
     - 35,820
     - 31,547
     -
   * - spare cells
     - none
     - 248, with 44 tie cells
     - about 1% of the top's own cells
   * - tile
     - release 1.0
     - release 1.0, the same database and views
     - unchanged

The top's own power by group, in mW at TT under the workload:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - clock network (tree, taps, clock gates)
     - 3.44
     - 3.58
   * - registers
     - 6.65
     - 6.66
   * - combinational logic
     - 1.93
     - 2.00
   * - repair buffers
     - 5.09
     - 4.75
   * - hold cells
     - 0.43
     - 0.28
   * - spare cells
     - 0
     - 0.05
   * - the top's own share
     - 17.54
     - 17.32
   * - tiles and SRAMs
     - 117.17
     - 117.23

Spare cells
-----------

248 spares (64 inverters, 40 NAND2, 40 NOR2, 32 XOR2, 32 AO22 and 40 scan
flops) stand in four clusters: beside the checker, the host, the sequencer
and the output stream, with 44 tie cells. ``doc/figures/mxu_spare_cells.png``
draws them on the top, and ``make count-cells`` lists each one's name, cell
and place in the final layout. They are 0.8% of the top's own cells. Every
spare flop sits in its clock's scan chain, and scan shift passes through all
42 chains with them.

Not done or unchecked
---------------------

* The repair buffer target is missed (above).
* The entry registers of the load port are clocked at the tree's balance; the
  plan's clock budget gives the reason.
* The SRAMs' lead after the clock tree step's own legalization lies between
  19 and 47 ps at SS, against the 40 ps that the step aims at; the SRAMs'
  input hold is met without delay cells but one.
* Runs 27 to 40 were judged by the flow's own figures, and only runs 34, 39
  and 41 by sign-off's slack.
