Release 1.3.2 at 1.2 GHz: ``PENDING`` within the status transfer, in metal alone
================================================================================

Release 1.3.2 at 1.2 GHz makes ``PENDING`` fall with the first status copy
that shows an accepted pass, on the host cluster's spare cells of the routed
top of release 1.3.1 at 1.2 GHz. ``make metal-final`` runs the stage on the
release 1.3.1 top that make builds, and ``make signoff`` signs the result off
as ``mxu_1200_pending``. The figures below come from run 58 of the run table,
the stage's second mapping on the top of run 56, unless a row names another
run; run 57 is the first mapping, which this record also describes. The
release run of 615366b (run 59, ``runs/release.rst``) rebuilt the same
changed top byte for byte.

Difference
----------

The patch ``eco/pending.patch`` changes three host modules and the bench. In
``rtl/mxu_host_start.sv`` the core withdraws its acknowledge once the request
has fallen, and a fabric-side register ``report_wait``, set by the START
write and cleared by either reset or by a copy that shows the accepted pass,
joins ``PENDING``. In ``rtl/mxu_host_status.sv`` an enable register
``snapshot_report`` on the free-running core clock takes ``report_pending``
at each snapshot edge, and ``report_copied`` tells the fabric side that the
copy loading at that edge is marked. A proof of release 1.3.1's synthesized
netlist against the patched sources (``tools/difference.sh``, 30 s) finds::

   difference: 1 registers differ: u_host.u_start.acknowledge$_DFFE_PP_
   difference: 2 new registers: u_host.u_start.report_wait, u_host.u_status.snapshot_report
   difference: 40 points rest on registers without partner and were not compared in full, to be proved on the edited netlist

The 40 points are the registers that read ``PENDING`` (the read data and the
response of the slave). The change description ``eco/pending.json`` names
the two flops and the 11 gates of the change, with the nets that they join,
each found from a register's or a clock gate's pin of the released netlist.
``flow/eco_gates.py`` stops unless the proved difference is exactly the
changed and the new registers that it names (seen with one flop left out,
``change_without_flop``), and the same proof on the sources without the change
stops with "the change is empty" (``empty_difference``).

Mapping
-------

Each gate and flop goes to the free spare of its kind nearest the cells that
drive its inputs.

.. list-table:: Spares used (run 58, ``build/mxu_metal/mapping.txt``)
   :header-rows: 1

   * - Spare
     - Function
     - Connections
   * - ``spare_host_flop_3`` (core clock)
     - ``snapshot_report``
     - D on ``eco_snapshot_report_next``; QN ``spare_host_flop_3_out``
   * - ``spare_host_nand_3``
     - snapshot enable, inverted
     - A ``_09585_`` (the idle term), B ``_06517_`` (status request, inverted)
   * - ``spare_host_inv_0``
     - snapshot enable
     - A ``eco_snapshot_load_n``
   * - ``spare_host_mux_2``
     - hold mux of the mark
     - A1 ``eco_snapshot_load``, A2 ``_06548_`` (``report_pending``
       inverted), B1 ``eco_snapshot_load_n``, B2 ``spare_host_flop_3_out``
   * - ``spare_host_inv_2``
     - the loop's inverter
     - A ``eco_snapshot_report_hold_n``, Y to the flop's D
   * - ``spare_host_flop_4`` (fabric clock)
     - ``report_wait``
     - D on ``eco_report_wait_next``; QN ``spare_host_flop_4_out``
   * - ``spare_host_nand_1``
     - copy loads, inverted
     - A ``_06515_`` (status acknowledge, inverted), B ``_09579_``
       (synchronized request and handshake reset)
   * - ``spare_host_nor_2``
     - ``report_copied``
     - A ``eco_copy_load_n``, B ``spare_host_flop_3_out``
   * - ``spare_host_nor_1``
     - wait held
     - A ``spare_host_flop_4_out``, B ``eco_report_copied``
   * - ``spare_host_inv_1``
     - wait held, inverted
     - A ``eco_report_wait_keep``
   * - ``spare_host_nand_5``
     - wait set or held
     - A ``_10025_`` (start write, inverted), B ``eco_report_wait_keep_n``
   * - ``spare_host_mux_4``
     - the wait's reset
     - A1 ``_20090_`` (``fab_handshake_rst_n``), A2 ``eco_report_wait_set``,
       B1 and B2 tied low
   * - ``spare_host_mux_1``
     - ``PENDING``'s new term
     - A1 ``_10025_``, A2 ``spare_host_flop_4_out``, B1 and B2 tied low;
       drives ``eco_start_write_wait_n``

Two released cells change a pin. The acknowledge's AO221 (``_23981_``) moves
B1 from ``_06548_`` to ``_06525_``, the synchronized request inverted, which
is already on B2, so its term reads the request alone. The AND3 of
``PENDING`` (``_23503_``) takes its start-write input C from
``eco_start_write_wait_n``, so that ``PENDING`` is the old term or the wait.
Each hold loop on a spare flop holds an inverter, since ``SDFHx1`` drives
only QN: the mark's through ``spare_host_inv_2``, the wait's through
``spare_host_inv_1`` and the NAND2. The register map that the proof takes
(``register_map.txt``) names ``spare_host_flop_3`` as
``u_host.u_status.snapshot_report`` and ``spare_host_flop_4`` as
``u_host.u_start.report_wait``.

.. list-table:: Cells of the host cluster, counted before the edit
   :header-rows: 1

   * - Kind
     - In the cluster
     - Used
     - Left
   * - INV
     - 16
     - 3
     - 13
   * - NAND2
     - 10
     - 3
     - 7
   * - NOR2
     - 10
     - 2
     - 8
   * - XOR2
     - 8
     - 0
     - 8
   * - AO22
     - 8
     - 3
     - 5
   * - tie-low
     - 11
     - 0
     - 11
   * - scan flop, core clock
     - 2
     - 1
     - 1
   * - scan flop, fabric clock
     - 8
     - 1
     - 7

Every kind keeps at least half, and the flops are counted by clock (the
mapping stops otherwise, seen with a share of 75% in ``keep_share``). The
other three clusters are untouched. 26 nets change their pins, against the
bound of 100: the 11 gates' outputs, the two spare flops' outputs, eight nets
that gain or lose a load (``_06515_``, ``_06517_``, ``_06525_``, ``_06548_``,
``_09579_``, ``_09585_``, ``_10025_``, ``_20090_``) and five tie nets
(``spare_host_tie_0_low`` to ``_3_low`` and ``_5_low``) that lose the spares'
pins.

Edit, proof and routing
-----------------------

``flow/eco_metal.tcl`` lifts the hold on the 11 held spares and the 5 tie
nets, makes the connections, sets the hold back and stops if any cell was
added, removed, moved or resized (each seen on a bad input in ``make
test-metal``). The spare flops are not held, as the tree builder needs.

The proof is made in two steps before routing. The patched sources are
proved against their own synthesis (EQUIVALENT, 6 s of search), and the edited
netlist against that synthesis register by register
(``tools/equivalence_netlists.sh``, EQUIVALENT, 1.4 s of search), with the two spare
flops named as their registers and the 38 unused spare flops, which feed
only scan inputs, tied off. The same proof of the routed netlist passes. The
edited netlist with the mark's flop fed from its AO22 directly, so that the
loop has no inverter, fails it (``loop_without_inverter``). A direct proof of
the edited netlist against the patched sources found no relation between the
registers (INCONCLUSIVE after 871 s, with the reset named as well), since the
netlist derives from the released synthesis and the patched synthesis'
stages no longer guide the search.

``flow/eco_route.py`` routes the 26 nets on M2 and M3 in a copy of the layout
read from DEF, with every other net held as special wiring, and splices their
wires into the edited layout. In run 58 it routed them in one pass with no
violation (``eco route: 0 routing violations against the held wiring``) and
the read-back left no marker. A held net that the new wiring cannot pass is
released to the router in a further pass; run 57 needed one (``_20091_``,
against which ``_20090_``'s new wire met a spacing rule on M2).

.. list-table:: Masks changed (``changes.txt``, sign-off's frozen check)
   :header-rows: 1

   * - Layers
     - Changed by
   * - V1, M2, V2, M3, and M1 patches at the pins
     - the routes of the 26 nets
   * - V3, M4
     - the removed wiring of ``_06515_`` and of the tie nets
       ``spare_host_tie_1_low`` and ``_5_low``, which ran on M4
   * - V0, V4 to V9, M5 to M9, Pad, every base layer
     - unchanged

Attempts
--------

Run 57, the first mapping, took four of its inputs from nets that run on M4
to M6: the snapshot gate's enable ``_09586_``, the start write ``_09659_``,
the copy gate's input through ``_06515_``, and ``PENDING``'s AND output
``_10026_``, whose four loads moved behind an AO22. Rerouting them on M2 and
M3 removed their vias on V4 and V5, so sign-off's frozen check failed on V4,
M5, V5 and M6. Run 58 builds the same logic from nets on M1 to M3: the
snapshot enable again from its two inputs (a NAND2 and an inverter), the
start write inverted, from ``_10025_``, and the wait joined at the AND's
start-write input, so that ``_10026_`` keeps its wires. It costs one NAND2
and one inverter more, and only ``_06515_`` of the nets on M4 remains.

The flow's final timing of run 57 missed setup by 10.7 ps on ``scan_out[9]``
from a tile, a path that the change does not touch. The stage read the
tile's release views, while the released top's stages read the grade tile's
views, on which its final step met +36.1 ps. The stage now reads the same
views as the released top's stages; sign-off reads the tile's own views.

Figures
-------

.. list-table:: Release 1.3.2 (run 58) against release 1.3.1 at 1.2 GHz (run 56)
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.3.2
     - Target
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 0
   * - nets rerouted (frozen check)
     - 
     - 26
     - at most 100
   * - setup slack, worst of every mode and corner (SS)
     - +32.5 ps
     - +32.5 ps
     - within 2 ps
   * - hold slack, worst of every mode and corner (FF)
     - +4.2 ps
     - +4.2 ps
     - within 2 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 68.75 ps, 43.13 ps
     - 68.75 ps, 43.13 ps
     - within 1 ps
   * - static drop, worst rail
     - 1.27%
     - 1.27%
     - within 0.01 points
   * - power at TT under the workload
     - 139.15 mW
     - 139.15 mW
     - at most 142.8 mW
   * - ``PENDING`` after edge A+1, largest (``make status-latency-pending``)
     - 16.9 cycles after A (listed miss)
     - 11.9 cycles
     - at most 12.0
   * - status copies' latency, largest
     - 12.0 cycles
     - 12.0 cycles
     - at most 12.0

The changed paths' own slacks, from ``make metal-slack`` on sign-off's
extraction (``eco_slack.SS.txt``, ``eco_slack.FF.txt``): the worst setup
through a changed cell is +231.6 ps at SS, on the mark's loop into
``spare_host_flop_3``, and the worst hold +46.9 ps at FF, into the
acknowledge. ``PENDING``'s AND keeps +443.0 ps of setup at SS into the read
data. The fabric side's paths keep more than 500 ps, and the mark's path
into the wait is a crossing, bounded by the core period as every crossing
of the top, with 1,053 ps of slack against that bound.

Sign-off of ``mxu_1200_pending`` in run 58, with ``--record``, which wrote its
rows of ``runs/signoff.csv`` (excerpt, in the order of the checks' ends)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  crossings    9 of 9 items passed, 132 s
   PASS  frozen       20 of 20 items passed, 146 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  bench        14 of 14 items passed, 444 s
   PASS  power        4 of 4 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 749 s
   PASS  gatesim      20 of 20 items passed, 794 s
   PASS  ir           2 of 2 items passed, 795 s
   PASS  mutants      20 of 20 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  goals        19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_1200_pending: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's ``equiv`` takes the patched synthesis as its reference and pairs
the two spare flops with their registers by behaviour; it takes no map, which
the project's own proof above does. The frozen check found no change on V0, V4 to V9, M5 to M9 and Pad, and none
in the ports, pins, their order, the outline, the placement, the base layers
or the clock tree. The drop is 1.186% on VDD and 1.270% on VSS.

.. figure:: ../doc/figures/mxu_pending_change.png

   The changed cells (green) and the 26 routed nets (yellow) in the host
   cluster, beside the left edge of the top (``make metal-picture``).

Not done or not checked: the stage routes the changed nets on M2 and M3 only;
a route that reused the released wires of the nets that only gain a load
would keep V3 and M4, and was not tried, since the router reroutes each net
whole.
