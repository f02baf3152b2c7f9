Wide-memory derivative of release 1.3.2 at 1.2 GHz: the weight buffer in two 256x256
======================================================================================

The derivative's top ``mxu_wide_1200`` holds the weight buffer in two
``fakeram7_256x256`` over the same tile rows, spine and band as release 1.3.2
at 1.2 GHz, laid out from sources that contain release 1.3.2's change. Run 60
is its first layout and sign-off run, run 61 an attempt with the read
registers held beside the read outputs, and run 62 the working build of
commit 2bc1a4e with every project check and both levels' sign-off. Runs 60
and 62 have the same layout, byte for byte (the final database's checksum is
``2cce0dcc...`` in both, and in the landing checks' clean checkout of
2bc1a4e), and the release run on a clean checkout of 5f1d28a (run 63,
``runs/release.rst``) rebuilt the same top byte for byte. Release 1.3.2's
figures come from run 59 and, for its layout, from run 56.

Macro placement
---------------

Each wide SRAM sits over its pair of tile columns with its pin edge on the
centre line of the channel between them, so that its read outputs lie as far
from one column as from the other. The floorplan script places them from
the tile columns' edges; the other SRAMs and the tiles stand where release
1.3.2 has them.

.. list-table:: Weight SRAMs (run 62, ``final.def``)
   :header-rows: 1

   * - Instance
     - Macro
     - Origin (µm)
     - Orientation
     - Pin edge
   * - ``u_wbuf_0.u_macro``
     - ``fakeram7_256x256``
     - 22.626, 225.456
     - MY (DEF ``FN``)
     - east, x = 55.88 µm (channel centre 55.90 µm)
   * - ``u_wbuf_1.u_macro``
     - ``fakeram7_256x256``
     - 159.462, 225.456
     - R0 (DEF ``N``)
     - west, x = 159.46 µm (channel centre 159.46 µm)

The read outputs lie from y = 225.5 to 262.5 µm and the write inputs from
262.5 to 301.9 µm of each pin edge. The macro grid, the SRAM clock taps (17,
against 26 for nine SRAMs) and the ``stall_q`` replicas were placed again by
the flow. Two spare clusters of release 1.2, host and sequencer, were centred
at places that the new ``u_wbuf_0`` covers, so every cluster is now centred
on its module's median in the derivative's global placement: checker at
(116.0, 105.1) µm, host at (60.5, 306.6), sequencer at (65.7, 276.3) and
output at (105.1, 126.8).

Pin edges (run 60)
------------------

The keep-out along each pin edge is the macros' 2 µm halo. The first global
route left 16 overflowed tracks on 16 gcell edges after its rip-up passes
(22,380 on its first routes), against 52 on 52 for release 1.3.1 (run 56).
Its congestion report lists 32 gcells: 31 in the spine around the link
stages' regions (x = 66 and 148 µm, y = 95 to 112 µm) and one over
``u_abuf_0``. None lies within 5 µm outside or 1 µm inside either pin edge
(``make check-pin-edges``; a gcell of the report carries no layer, so it
counts on M4 to M6 and every other layer)::

   pass  u_wbuf_0.u_macro (FN): 512 data pins on the edge at x = 55.88 um from y = 225.50 to 301.94 um; 0 overflowed gcells within 5 um outside and 1 um inside it
   pass  u_wbuf_1.u_macro (N): 512 data pins on the edge at x = 159.46 um from y = 225.50 to 301.94 um; 0 overflowed gcells within 5 um outside and 1 um inside it
   pass  u_wbuf_0.u_macro: 512 of 512 data pins reached by a routed wire on their own layer, 0 without a net, 0 with a net whose wires miss the pin
   pass  u_wbuf_1.u_macro: 512 of 512 data pins reached by a routed wire on their own layer, 0 without a net, 0 with a net whose wires miss the pin

Detailed routing ended with no violation. A query of the final DEF for the
cells whose centre lies in strips along the pin edges, over the height of the
data pins, found what gathers there:

.. list-table:: Cells along the pin edges (run 62, final layout, taps and fill aside)
   :header-rows: 1

   * - Strip from the pin edge
     - ``u_wbuf_0``
     - ``u_wbuf_1``
   * - 0 to 2 µm (the halo)
     - none
     - none
   * - 2 to 6 µm
     - 850 cells, 396 buffers, 41.0% of the strip's area
     - 775 cells, 535 buffers, 41.1%
   * - 6 to 10 µm
     - 914 cells, 374 buffers, 44.4%
     - 501 cells, 296 buffers, 27.8%
   * - 10 to 20 µm
     - 1,849 cells, 806 buffers, 39.0%
     - 654 cells, 312 buffers, 12.0%

The strips next to the edges are filled well below the die's 70% placed
utilization, no gcell along them overflowed, and every data pin was reached,
so the halo is kept as the keep-out and no partial blockage was added.

Read registers (runs 60 and 61)
-------------------------------

In run 60 the placer put 296 of the 512 read registers in the band and 216 in
the spine (344 and 168 in release 1.3.1). Run 61 held each wide SRAM's 256
read registers in a strip 6 µm wide along the lowest half of its pin edge
(``READ_REGISTER_STRIP=6``, 42% of the strip's area). The read outputs then
needed no repair buffer, but the registers' outputs carried the whole way to
the spine:

.. list-table:: Read registers left to the placer against held at the pin edge
   :header-rows: 1

   * - Figure (flow's final stage and ``make count-cells``)
     - Run 60, placer
     - Run 61, strip
     - Release 1.3.1
   * - setup, hold (flow, ps)
     - +43.3, +9.5
     - +57.0, +7.4
     - +36.1, +0.6
   * - repair buffers on the read outputs
     - 494
     - 0
     - 309
   * - repair buffers between the read and the spine registers
     - 229
     - 1,279
     - 320
   * - repair buffers on the weight buses in all
     - 2,114
     - 2,882
     - 2,496
   * - the top's own cells
     - 32,332
     - 33,539
     - 32,346

Run 61 breaks the cell target, so the read registers are left to the placer
(``READ_REGISTER_STRIP`` of 0, the default). Its slack gain came with 1,207
more cells. Run 60's read outputs carry more buffers than release 1.3.1's
because each wide SRAM's read outputs serve two tile columns from one edge,
while a 256x128 stood above its own column; the weight buses carry fewer in
all.

First sign-off run (run 60)
---------------------------

The first sign-off of the derivative passed 28 checks and failed three, none
on the layout:

* ``frozen`` stopped with an error: sign-off reads the start, release 1.1's
  top, with the configuration's macros, and that start holds
  ``fakeram_256x128``. The configuration now names the 256x128 by its LEF
  (review row Y3).
* ``levels``: the tile's sign-off report predated the fold, and the tile's
  testbench runs the top's sources. ``make signoff`` judges the tile first
  (Y5); its bench figures were recorded again, since the folded bench changes
  the status latencies that it measures.
* ``record``: the level had no row in ``runs/signoff.csv``; run 62 recorded it.

Figures (run 62)
----------------

.. list-table:: The derivative against release 1.3.2 at 1.2 GHz
   :header-rows: 1

   * - Figure
     - Release 1.3.2 (runs 59, 56)
     - Derivative (run 62)
   * - setup at SS, worst of every mode
     - +32.5 ps
     - +53.9 ps (``u_predictor.sum`` to ``sum``)
   * - hold at FF, worst of every mode
     - +4.2 ps
     - +5.6 ps (``weight_read_word[7]`` to ``weight_spine[7]``)
   * - the flow's final setup and hold
     - +36.1, +0.6 ps
     - +43.3, +9.5 ps (within 2% of the period of sign-off's)
   * - core-clock spread, SS and FF, with the SRAM clock pins
     - 68.75, 43.13 ps (9 pins)
     - 70.44, 52.84 ps (7 pins)
   * - port skew at SS, core and fabric clock
     - 
     - 7.0, 9.6 ps
   * - static drop, VDD and VSS
     - 1.19%, 1.27%
     - 1.11%, 1.17%
   * - power at TT under the workload
     - 139.15 mW
     - 132.18 mW
   * - placed cells of the top's own
     - 32,346
     - 32,332
   * - cell area of the top's own
     - 4,888.2 µm²
     - 4,838.1 µm²
   * - wire length (signal)
     - 444,457 µm
     - 424,110 µm
   * - SLVT share of the top's cells
     - 10.1%
     - 12.2%

Worst paths by group, on sign-off's extraction (``make flat-timing``, both
levels' netlists):

.. list-table:: Flat timing of run 62, worst slack by section (ps)
   :header-rows: 1

   * - Section
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - stall replicas to the tiles' clock-gate enables
     - +123.8
     - +250.5
     - +464.9
     - +115.1
   * - broadcast
     - +352.3
     - +162.7
     - +587.9
     - +64.9
   * - weight, each wide SRAM to the input registers of its four tiles
     - +186.9
     - +41.9
     - +393.4
     - +5.6
   * - SRAM inputs and reads
     - +107.6
     - +96.2
     - +394.9
     - +17.5

Cells and buffers
-----------------

``make count-cells`` counts the top's own cells by origin and the weight
buses' repair buffers by bus beside release 1.3.1's count
(``runs/cells_release_1_3_1.tsv``, written by ``flow/count_cells.tcl`` from
run 56's final layout and sign-off run). Groups that grow by more than 10%:

.. list-table:: Own cells by origin (run 62 against run 56)
   :header-rows: 1

   * - Origin
     - Release 1.3.1
     - Derivative
     - Cause
   * - registers, clock gates, other synthesized logic
     - 6,558, 62, 11,966
     - 6,542, 62, 11,711
     - 
   * - logic rebuilt by repair
     - 777
     - 956 (+23%)
     - remaps, clones and splits of the timing repair; not traced to a bus
   * - hold cells
     - 2,171
     - 2,547 (+17%)
     - 202 pad SRAM inputs (426 pins), which had none in release 1.3.1, and
       200 more the top's flops' data inputs; the write and address paths
       into the wide SRAMs are shorter, as the review expected, and were not
       analysed further
   * - repair buffers: rebuffer, load, max
     - 8,126, 840, 189
     - 7,139, 1,407 (+68%), 322 (+70%)
     - the load and length repair grows in the spine (832 and 205 buffers
       there, against 362 and 14), where the read outputs reach the 216 read
       registers that the placer put there; the timing repair's own buffers
       fall by 987
   * - SRAM clock taps
     - 26
     - 17
     - seven SRAMs
   * - the top's own cells
     - 32,346
     - 32,332
     - 

.. list-table:: Repair buffers of the weight buses (run 62 against run 56)
   :header-rows: 1

   * - Bus
     - Release 1.3.1
     - Derivative
   * - write inputs
     - 1,126 (711 on the two west SRAMs)
     - 803 (659 on ``u_wbuf_0``, 144 on ``u_wbuf_1``)
   * - read outputs
     - 309 (200 on the two west SRAMs)
     - 494 (212 and 282)
   * - read to spine registers
     - 320
     - 229
   * - tile-port weights
     - 688
     - 556 (196 and 360)
   * - address and enables
     - 53
     - 32
   * - all weight buses
     - 2,496
     - 2,114

Power
-----

Sign-off's power at TT under the workload is 132.18 mW, against 139.15 mW for
release 1.3.2. ``make count-cells COUNT_POWER_RUN=build/signoff/mxu_wide_1200``
breaks it down by group from sign-off's instance table; release 1.3.2's
column comes from the same script on run 56's layout and sign-off run, whose
power release 1.3.2 kept.

.. list-table:: Power at TT by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.3.2
     - Derivative (run 62)
   * - clock network (tree, taps, clock gates)
     - 3.858
     - 3.702
   * - registers
     - 7.093
     - 6.882
   * - combinational logic
     - 2.137
     - 2.167
   * - repair buffers
     - 4.812
     - 4.728
   * - hold cells
     - 0.382
     - 0.416
   * - spares
     - 0.053
     - 0.053
   * - the top's own share
     - 18.333
     - 17.949 (at most 19.25)
   * - tiles (each from its own run)
     - 60.904
     - 60.904
   * - SRAMs: by their views, and as stated in the limits
     - 30.554 + 29.360
     - 23.989 + 29.340
   * - all
     - 139.152
     - 132.183

The kit's views give every SRAM the same clock energy and leakage whatever
its width, so the SRAMs' share by their views falls with their count, from
nine to seven (6.6 mW). This is an artefact of the views, and no saving is
claimed for it. The top's own share falls by 0.38 mW, mostly in its clock
network (17 SRAM clock taps instead of 26) and registers.

Drop
----

The static drop is 1.11% on VDD (7.78 mV, at a clock tap of ``u_abuf_2``) and
1.17% on VSS (8.22 mV, at ``u_wsum``), both at the band's centre, within the
top's 1.5% (release 1.3.2: 1.19% and 1.27%). ``doc/figures/mxu_wide_1200_drop_vss.png``
maps the VSS drop over the die from run 62's sign-off run (``make
drop-maps``). Around the wide SRAMs, which draw their 8.53 mW each at their
M4 supply pins through the macro grid's M5 straps, the drop stays near half a
percent; the worst points lie between the activation stacks and ``u_wsum``.

Sign-off (run 62)
-----------------

Excerpt of sign-off's summary of ``mxu_wide_1200`` (run 62, ``--record``)::

   PASS  frozen       4 of 4 items passed, 104 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  power        4 of 4 items passed, 394 s
   PASS  ir           2 of 2 items passed, 544 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS mxu_wide_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

and of ``make check-flow-slack``::

   pass  setup: flow 43.32 ps, sign-off 53.89 ps, difference -10.57 ps (bound 16.67 ps, 2% of 833.33 ps)
   pass  hold: flow 9.52 ps, sign-off 5.58 ps, difference +3.94 ps (bound 16.67 ps, 2% of 833.33 ps)

The tile's sign-off in the same run gave SIGNOFF PASS with 29 checks passed,
after its bench figures were recorded again.

Not checked
-----------

* The congestion report gives no layer, so the pin-edge check counts every
  overflowed gcell on every layer; the gcells' use by layer was not read.
* The cells along the pin edges were counted by a query of the final DEF
  outside the flow; that query is not a project check.
* The wide SRAM's power has no figure of the specification's; the limits'
  8.53 mW is twice the 256x128's.
