Area recovery in the top of the wide-memory derivative
======================================================

The derivative's top ``mxu_wide_1200`` (run 62, released as commit 5f1d28a)
held 32,332 cells of its own, of which synthesis gives 18,315. Layout added
8,868 repair buffers, 2,547 hold cells and 956 rebuilt cells (12,371 in all),
which drew 5.15 mW of the top's own 17.95 mW. The revision keeps the sources,
the synthesized netlist, the tile, the floorplan, the supply grid and the
spare clusters, and takes out the repair buffers that the final layout does
not need, in a stage of its own after global routing. Runs 64 to 68 decided
it, and run 69 is the clean-checkout run of the flow's commit.

Measure of run 62
-----------------

``runs/repair_cells_run62.rst`` attributes each of the 13,115 cells that
repair added, port buffers included, to its origin, the stage whose database
first holds it, the group of the net that it serves, sign-off's worst slack
through it, the wires of its nets and its power. It is written by
``flow/repair_measure.py`` from run 62's build, with the commands that ``make
measure-repairs`` runs on the flow of that commit (the stage list without the
recovery). The counts by origin equal ``make count-cells``.

.. list-table:: Repair cells of run 62 by the stage that inserted them
   :header-rows: 1

   * - Stage
     - Timing repair
     - Load
     - Length and slew
     - Hold
     - Rebuilt
     - All but port buffers
   * - global placement (timing-driven)
     - 6,256
     - 0
     - 0
     - 0
     - 0
     - 6,256
   * - placement (load, length and timing repair)
     - 448
     - 16
     - 142
     - 0
     - 330
     - 936
   * - after the clock tree
     - 228
     - 22
     - 2
     - 2,106
     - 528
     - 2,886
   * - after global routing
     - 207
     - 1,369
     - 178
     - 438
     - 98
     - 2,290
   * - routed hold repair
     - 0
     - 0
     - 0
     - 3
     - 0
     - 3
   * - all
     - 7,139
     - 1,407
     - 322
     - 2,547
     - 956
     - 12,371

Five in six of the timing repair's buffers come from the timing-driven global
placement, which buffers its nets while the cells still heap together and
keeps the buffering of its later passes. The repair after the clock tree and
after global routing, which the 25 ps setup margin steers, added only 435
timing buffers and 626 rebuilt cells. Sign-off's setup slack at SS through
the repair cells shows how little of this the final layout needs: of 13,115
cells, 11,901 lie on paths with 100 ps or more, 513 between 40 and 100 ps,
701 on the unconstrained scan-enable tree and none under 40 ps.

.. list-table:: Slack through the repair cells of run 62, largest groups (cells)
   :header-rows: 1

   * - Group
     - Cells
     - Setup at SS 40 to 100 ps
     - Setup at SS 100 ps or more
     - Hold at FF under 20 ps
   * - predictor and checker
     - 2,751
     - 396
     - 2,355
     - 8
   * - fabric link
     - 2,006
     - 0
     - 2,006
     - 290
   * - scan (701 on the unconstrained ``scan_en`` tree)
     - 1,505
     - 70
     - 734
     - 60
   * - load port and write buses
     - 1,186
     - 32
     - 1,154
     - 3
   * - weight read to spine
     - 981
     - 0
     - 981
     - 148
   * - weight write inputs ``u_wbuf_0``
     - 729
     - 0
     - 729
     - 8
   * - output drain and stream
     - 715
     - 3
     - 712
     - 0

The hold cells cluster where hold is tight: the read-to-spine bus holds 751
of them, the load port and write buses 539 and the link 365.

The growth against release 1.3.1 that run 62's record left untraced is
broken down in ``runs/repair_growth.rst`` (run 56 against run 62 by group and
stage, with the stage logs' repair lines in
``tools/logs/repair_lines_run56_run62.txt``):

* The load buffers grew from 840 to 1,407 in the load repair after global
  routing (785 to 1,369), where the nets into or over blocks that the repair
  gives sharper edges rose from 790 to 1,533 and the slew misses from 176 to
  385. The router's wires over the tiles and the two 84 µm wide macros are
  what it buffers.
* The length and slew buffers grew from 189 to 322 on the wide macros' read
  outputs (``u_wbuf_1`` 16 to 195, ``u_wbuf_0`` 87 to 115), first at
  placement, where the load repair found 174 long wires against 78, since
  each wide macro drives its 256 read outputs from one edge to read
  registers in the spine.
* The hold cells grew from 2,171 to 2,547 in the hold repair after the tree
  (2,000 endpoints under its margin against 1,627): the predictor and
  checker (+160), the wide macros' write inputs (+156, none before), the
  output drain (+68) and the link (+67), while the read-to-spine bus fell by
  119.
* The rebuilt logic grew from 777 to 956 in the predictor and checker (141
  to 448), all of it by setup repair at placement and after global routing.
  Why the derivative's predictor needs more of it was not traced further.

Wire estimate
~~~~~~~~~~~~~

For the buffered nets of the ten largest groups, sign-off's resistance on
the routed wires against the placement estimate (M6 and M7) has a median of
0.58 to 1.34 by group. The estimate reads the short nets high (predictor and
checker 0.58, read to spine 0.62) and the long ones low: the link's nets run
43% on M4 and come out 1.16 times the estimate (1.98 at the 90th
percentile), the tile configuration's 1.34 and ``u_wbuf_0``'s write inputs
1.22. An estimate closer to the routed layers would add buffers on the long
nets, not take them out, so the estimate and layers lever gets no share.

Setup offsets
~~~~~~~~~~~~~

``runs/setup_offsets.rst`` (``flow/setup_offsets.py``, ``make
setup-offsets``) sets each repair stage's own slack of every endpoint against
sign-off's at SS, for runs 56 and 62; all 15,837 and 15,785 endpoints match.
At the end of each stage few endpoints lie under the stage's aim plus 10 ps
(5 and 6 after the tree, none elsewhere), and every one of them, and every
endpoint under 60 ps, is pessimistic, by up to 41.5 ps. The optimistic
offsets lie on endpoints with 100 ps or more (the largest 52.6 ps after
global routing in run 62). Run 56's large optimism on ``scan_out`` came from
its stages reading the grade's tile views, which the derivative no longer
does (with sign-off's tile, the same endpoints are 7 to 43 ps pessimistic).
By the rule of the plan the margin may fall to 15 ps at every stage.

Budget
------

The three kinds share a budget of 9,140 cells (3,231 fewer than run 62).
Before the first run, the measure gave the levers these shares:

.. list-table::
   :header-rows: 1

   * - Lever
     - What the measure shows
     - Expected share
   * - margin, 25 to 15 ps
     - the margin steers 435 timing buffers and 626 rebuilt cells after the
       tree and routing; the paths through them sit at 100 ps or more
     - a few hundred at most
   * - removal with both slacks kept
     - 8,525 repair buffers whose setup slack is 40 ps or more and whose hold
       slack less their own FF delay stays 4 ps or more (judged one cell at a
       time, so an upper bound)
     - most of the 3,231, from the placement's 6,256
   * - read registers
     - the read outputs (494) and the read-to-spine bus (229) are 723; the
       read outputs' buffers are length and slew buffers (310) and timing
       buffers on paths of 100 ps or more, which removal reaches
     - none, unless removal leaves the sum over 629
   * - estimate and layers
     - resistance ratios of 0.58 to 1.34; the long nets read low
     - none
   * - clock
     - 751 hold cells on the read-to-spine bus, whose two registers sit
       behind two gates with subtrees of their own; release 1.2's record
       found earlier port registers gave more hold cells
     - small, judged on the hold-cell count after the tree

Runs
----

Each lever ran on its own from the same synthesized netlist, tile and
floorplan. With the spare clusters given as fixed centres, the global
placement is byte for byte run 62's, so every run starts from the same
placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 62
     - Repair, hold and rebuilt cells
     - Own cells
     - Result
   * - 64
     - buffer recovery after global routing, 40 ps setup kept
     - 7,801 (3,293 timing, 884 load, 91 length, 2,577 hold, 956 rebuilt)
     - 27,762
     - taken: sign-off setup +44.1 ps, hold +4.45 ps, 131.03 mW
   * - 65
     - setup margin 15 ps after the tree and after global routing
     - 12,471 (7,299, 1,344, 311, 2,427, 1,090)
     - 32,377
     - dropped: 100 more cells, flow setup +28.0 ps
   * - 66
     - SRAM clock lead 50 ps (40 ps), to global routing
     - hold cells 2,181 after the tree and 375 after routing (2,111 and 438)
     - 
     - dropped: 7 more hold cells; at 60 ps ``u_wbuf_1``'s clock landed
       95 ps before the latest register and the tree step stopped
   * - 67
     - the read registers' gate delayed to the spine registers' mean, to
       global routing
     - hold cells 2,534 to global routing (2,549); the one buffer tried
       and taken back left the later repair slightly different
     - 
     - dropped: no buffer was kept, since at SS the read registers'
       mean arrival (469.2 ps) already lies after the spine registers'
       (464.0 ps); the hold cells come from single pairs and the fast
       corner, not from the means
   * - 68
     - buffer recovery with 20 ps setup kept
     - 4,665 removed (4,600 at 40 ps)
     - 
     - dropped: the routed layout missed hold by 1.3 ps at
       ``u_predictor.sum[108]`` on the flow's extraction, which stopped the
       step, for 65 more removals

Buffer recovery
---------------

``flow/recover_buffers.tcl`` runs on the top after global routing, with both
corners loaded and the global routes' parasitics. It takes the repair
buffers by name (timing, load and length repair's, not the port buffers, the
clock tree, the hold cells or the spares), the one with most setup slack
first. A buffer is tried only where the setup slack at SS through it is at
least 40 ps and its hold slack at FF less its own shortest FF delay is at
least the 12 ps hold margin. The buffer is then removed, and kept out only if
the worst setup slack at its driver and loads stays at 40 ps or more, the
worst hold slack at its loads at 12 ps or more, and the slew at every load
under 200 ps (the cells' limit is 320 ps). Otherwise it is put back with the
same cell, place, loads and net names, a number added. The stage then runs
hold repair, places the new cells and routes the changed nets.

Each decision is logged in ``reports/7_recover.removals.tsv`` with the
buffer, its cell and place, both slacks before and after, the FF delay and
the result. ``runs/repair_cells_run64.rst`` is the measure of run 64, by the
same script as run 62's, with the recovery as a stage of its own. In run 64,
6,715 buffers were candidates, 4,600 stayed out and
1,695 were put back (1,304 for the slew at a load, 391 for setup), and hold repair
added 25 cells. The 4,600 are 3,846 timing repair buffers, 523 load buffers
and 231 length buffers. The other 420 were not tried, since their setup
slack, or their hold slack less their delay, lay under a keep when their turn
came. The recovery's own estimate against sign-off at SS
(``runs/setup_offsets_run64.rst``): the 67 endpoints under 50 ps are all
pessimistic, by 1.7 to 24.5 ps, and the 136 under 60 ps are at most 2.5 ps
optimistic, so the rule of the plan would allow 17.5 ps; run 68 showed that
a lower keep gains little and costs hold.

``doc/figures/mxu_wide_1200_recovery.png`` (``make recovery-picture``, run 64)
marks where the removed buffers stood on the final layout: most lay in the
spine and along the band's channels, where the global placement had buffered
the link, the predictor's sums and the tile ports.

Result
------

Figures of run 64 (the flow's commit rebuilt the same layout in run 69):

.. list-table:: Cells by origin (``make count-cells``)
   :header-rows: 1

   * - Origin
     - Run 62
     - Run 64
   * - timing repair buffers
     - 7,139
     - 3,293
   * - load buffers
     - 1,407
     - 884
   * - length and slew buffers
     - 322
     - 91
   * - hold cells
     - 2,547
     - 2,577
   * - rebuilt logic
     - 956
     - 956
   * - repair, hold and rebuilt together
     - 12,371
     - 7,801 (at most 9,140)
   * - port buffers
     - 744
     - 744
   * - the top's own cells
     - 32,332
     - 27,762 (at most 29,100)
   * - their area
     - 4,838.1 µm²
     - 4,393.9 µm² (at most 4,530)

.. list-table:: Repair buffers of the weight buses
   :header-rows: 1

   * - Bus
     - Release 1.3.1
     - Run 62
     - Run 64
   * - write inputs
     - 1,126
     - 803
     - 334
   * - read outputs
     - 309
     - 494
     - 125
   * - read-to-spine (read and column registers)
     - 320
     - 229
     - 126
   * - read outputs and read-to-spine together
     - 629
     - 723
     - 251
   * - address and enables
     - 53
     - 32
     - 10
   * - tile-port weights
     - 688
     - 556
     - 257
   * - all weight buses
     - 2,496
     - 2,114
     - 852

.. list-table:: Power at TT under the workload by group (mW)
   :header-rows: 1

   * - Group
     - Run 62
     - Run 64
   * - clock network (tree, taps, clock gates)
     - 3.702
     - 3.718
   * - registers
     - 6.882
     - 6.987
   * - combinational logic
     - 2.167
     - 2.447
   * - repair buffers
     - 4.728
     - 2.851
   * - hold cells
     - 0.416
     - 0.424
   * - spares
     - 0.053
     - 0.053
   * - the top's own share
     - 17.949
     - 16.480 (at most 17.05)
   * - tiles
     - 60.904
     - 60.904
   * - SRAMs, by their views and as stated in the limits
     - 53.329
     - 53.645
   * - all
     - 132.183
     - 131.030 (at most 132.18)

The repair buffers' power falls by 1.88 mW. Part of it comes back in the
logic and registers behind them (+0.39 mW) and in the SRAMs (+0.32 mW by
their views), whose inputs now see slower edges.

``runs/group_slack.rst`` (``flow/group_slack.py``) gives sign-off's worst
setup and hold slack of each endpoint group before and after. The worst
setup path stays in the predictor (+53.9 to +44.1 ps). The worst hold path
moves from the read-to-spine bus (+5.6 ps, now +9.9 ps) to a scan input of
the predictor (``u_predictor.sum[191]``, +4.45 ps), which the routed hold
repair holds at its 4 ps margin on sign-off's extraction.

Sign-off (run 64)
-----------------

Excerpt of sign-off's summary of ``mxu_wide_1200`` in run 64's working build
(``--record``, which wrote the figures to ``runs/signoff.csv``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 104 s
   PASS  slack        36 of 36 items passed, 97 s
   PASS  power        4 of 4 items passed, 486 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  drc          3 of 3 items passed, 1100 s
   PASS  mutants      2 of 2 items passed, 1120 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS mxu_wide_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

and of ``make check-flow-slack``::

   pass  setup: flow 38.71 ps, sign-off 44.09 ps, difference -5.38 ps (bound 16.67 ps, 2% of 833.33 ps)
   pass  hold: flow 7.68 ps, sign-off 4.45 ps, difference +3.23 ps (bound 16.67 ps, 2% of 833.33 ps)

The tile is the working build's, byte for byte release 1.3.1's, with its
sign-off run of run 62. Run 69, ``make signoff`` on a clean checkout of
0a01fc5, rebuilt the top's synthesis, final DEF, netlist, SPEF and recovery
database byte for byte run 64's and the tile's final DEF, netlist, LEF and
views byte for byte run 56's, ran every project check with its bad inputs,
and gave SIGNOFF PASS for ``mxu_tile_1200``; its top sign-off failed the
record check alone, since ``runs/signoff.csv`` still held run 62's figures
(cell area 4,393.9 against 4,838.1 µm²), and passed every other check. Run
70, the same on a clean checkout of the commit with this record, gave SIGNOFF
PASS for both levels and exited 0 (``runs/release.rst``).

Not checked
-----------

* The recovery takes out buffers that the router's load repair gave to nets
  over the tiles and SRAMs to sharpen their edges against switching
  neighbours. Sign-off has no crosstalk analysis, and the recovery keeps every
  edge under 200 ps but does not know which nets run over a block.
* The measure's slack per cell is read one cell at a time, with sign-off's
  extraction and views, by the flow's timer; it read the worst setup 4.2 ps
  lower than sign-off (49.7 against 53.9 ps) and the worst hold equal.
* Run 68's hold miss was read on the flow's extraction before the routed
  hold repair, which would have mended it; the run was not taken further.
