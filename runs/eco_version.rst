Release 1.3: the VERSION register in metal alone
================================================

Release 1.3 adds the read-only register ``VERSION`` (``0x014``, reads
``0x00000103``) to the routed top of release 1.2 on the host cluster's spare
cells. ``make version-final`` runs the stage on the release 1.2 top that make
builds. Every figure below comes from the build of that stage recorded as run
45 of the run table, unless a row names another run. The release run of
release 1.3 (run 46, ``runs/release.rst``) rebuilt the same top byte for byte.

Difference
----------

The patch ``eco/version.patch`` changes ``rtl/mxu_host_ahb.sv`` (seven lines)
and the testbench. A proof of release 1.2's synthesized netlist against the
changed sources (``tools/difference.sh``, 30 s) finds five registers whose
next state differs, with no point undecided::

   difference: 5 registers differ: u_host.u_ahb.ahb_hrdata[0]$_SDFF_PP0_,
     u_host.u_ahb.ahb_hrdata[1]$_SDFF_PP0_, u_host.u_ahb.ahb_hrdata[8]$_SDFF_PP0_,
     u_host.u_ahb.ahb_hreadyout$_SDFF_PP1_, u_host.u_ahb.ahb_hresp$_DFF_P_

The change itself (``eco/version.json``) gives the read term and which of
those registers it turns over. The mapping checks on 4,096 lanes, half of
which read ``VERSION``, that each of the five differs from the changed
netlist exactly on the read, and stops otherwise. The same proof on the
sources without the change stops with "the change is empty"
(``empty_difference``).

Mapping
-------

``flow/eco_spares.py`` builds the read term from decode nets that are there
already and from the port buffers' outputs::

   term _10432_ (decode net, inverted): ahb_haddr[0], ahb_haddr[1], ahb_haddr[6],
     ahb_haddr[7], ahb_haddr[8], ahb_haddr[9], ahb_haddr[10], u_resets.u_fab_in_fab.rst_n_out
   term _10423_ (decode net, true): ahb_hsel, ahb_htrans[1], ahb_hready, u_host.u_ahb.ahb_hreadyout
   term _10452_ (decode net, true): ahb_haddr[2], ahb_haddr[3]
   term net8927 (port buffer, true): ahb_haddr[4]
   ... and net8928, net8923, net8935, net8936, net8937, net8942 for
       ahb_haddr[5], ahb_haddr[11], ahb_hsize[2:0] and ahb_hwrite

Five NOR2 and four NAND2 give the read on ``eco_version_8`` and an inverter
its complement on ``eco_version_9``. The registers are then taken in turn:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
     - Spare
     - Connections
   * - ``hreadyout``, ``hresp``
     - the error decode ``_10437_`` set on a read, two gates ahead
     - ``spare_host_nand_6``
     - A on ``_10436_`` (the old inverter's input), B on ``eco_version_9``;
       the four loads of ``_10437_`` move to ``eco_version_mend_10437``
   * - ``hrdata[8]``
     - ``_10540_`` set on a read, one gate ahead
     - ``spare_host_mux_6``
     - A1, A2 on ``_10540_``, B1, B2 on ``eco_version_8``; its load moves
       to ``eco_version_mend_10540``
   * - ``hrdata[0]``, ``hrdata[1]``
     - XOR at the register's input, condition the read
     - ``spare_host_xor_6``, ``spare_host_xor_5``
     - A on the old input, B on ``eco_version_8``, Y to D
   * - ``hrdata[2]``, ``hrdata[3]``
     - XOR at the register's input, condition a tie-low net
     - ``spare_host_xor_7``, ``spare_host_xor_3``
     - A on the old input, B left on ``spare_host_tie_7_low`` and
       ``spare_host_tie_3_low``, Y to D

The read's tree is ``spare_host_nor_9``, ``nor_8``, ``nor_7``, ``nand_9``,
``nand_5`` (first level), ``nor_5``, ``nand_8``, ``nand_7``, ``nor_6`` and
``inv_9``. The inverter ``_23647_`` that drove ``_10437_`` loses its loads and
stays in place. The first layout of the stage (run 43) merged all five
registers at their inputs with AO22 and XOR cells. That cost the fabric
clock's path into ``hresp`` 72 ps in the merge gate, to +48.2 ps on the
flow's extraction, and would have taken the top's worst setup from +102.3 ps
to about +55 ps. The mapping therefore tries every net of the registers'
input cones, set or cleared by the read, and mends a register on the net
furthest ahead at which every register and port that the net reaches agrees
with the changed netlist.

.. list-table:: Cells of the host cluster
   :header-rows: 1

   * - Kind
     - In the cluster
     - Used
     - Left
   * - INV
     - 16
     - 1
     - 15
   * - NAND2
     - 10
     - 5
     - 5
   * - NOR2
     - 10
     - 5
     - 5
   * - XOR2
     - 8
     - 4
     - 4
   * - AO22
     - 8
     - 1
     - 7
   * - tie-low
     - 11
     - 0
     - 11
   * - scan flop
     - 10
     - 0
     - 10

Every kind keeps at least half (the mapping stops otherwise, seen with a
share of 75% in ``keep_share``). The other three clusters are untouched. 39
nets change their pins, against the bound of 100: the 16 new outputs, 10
nets that gain a load (the three decode nets, ``_10436_`` and six port
buffers' outputs), the five old register inputs, ``_10437_``, and the six tie
nets ``spare_host_tie_3_low`` and ``_5_low`` to ``_9_low``, which lose the
spares' pins.

Edit, proof and routing
-----------------------

``flow/eco_metal.tcl`` lifts the hold on the 16 spares and 6 tie nets, makes
the connections, sets the hold back and stops if any cell was added, removed,
moved or resized (each seen on a bad input in ``make test-version``). The
edited netlist is proved equal to the changed sources before routing
(EQUIVALENT, 1 min). ``flow/eco_route.py`` then routes the 39 nets on M2 and
M3 in a copy of the layout read from DEF, with every other net held as
special wiring, patches included, and splices their wires into the edited
layout (573 µm of wire, 35 s). The router checks no corner or end-of-line
spacing against special wiring, so the read-back ends with the router's own
mend of the markers left (7 in this run, 0 left), which moved patches of
three neighbouring nets. The first routed result copied the held wires
without their patches and reported no violation; reading it back found 390
markers, most of them shorts (run 44).

.. list-table:: Nets changed against release 1.2 (``changes.txt``)
   :header-rows: 1

   * - Nets
     - Count
     - Layers
   * - new outputs of the spares
     - 16
     - M1 to M3, V1, V2
   * - nets that gain a load, routed again in whole
     - 10
     - M1 to M3, V1, V2; seven of them reached M4 and three M5 before
   * - old register inputs, ``_10437_`` and the tie nets
     - 13
     - M1 to M3, V1, V2; four tie nets reached M4 before
   * - neighbours whose patch the mend added (``_09697_``, ``_09732_``,
       ``_20451_``)
     - 3
     - M2, M3
   * - in all
     - 42
     - M1, M2, M3, M4, M5, V1, V2, V3, V4

The masks of M1 to M5 and V1 to V4 change. M4, V3, M5 and V4 change only
where old wires of the changed nets were removed, since every net whose pins
change is routed again in whole. Keeping the old wire of a net that only
gains a load, and routing a branch beside it on M2 and M3, stopped the router
(no path for ``_10432_`` through its kept wire on M4). M6 to M9, V0, V5 to V9
and the pad layer are unchanged, which sign-off's frozen check holds.

Timing of the changed paths
---------------------------

On sign-off's extraction, fabric clock, the worst path into each register
(the router's timer, both releases read alike):

.. list-table::
   :header-rows: 1

   * - Register input
     - Setup at SS, 1.2 (ps)
     - Setup at SS, 1.3 (ps)
     - Hold at FF, 1.2 (ps)
     - Hold at FF, 1.3 (ps)
   * - ``hreadyout``
     - 220.8
     - 216.9
     - 29.2
     - 37.7
   * - ``hresp``
     - 201.8
     - 197.9
     - 23.1
     - 31.2
   * - ``hrdata[0]``
     - 399.1
     - 238.0
     - 19.8
     - 42.6
   * - ``hrdata[1]``
     - 370.2
     - 191.3
     - 27.6
     - 46.8
   * - ``hrdata[2]``
     - 371.1
     - 169.9
     - 26.5
     - 77.3
   * - ``hrdata[3]``
     - 420.7
     - 257.3
     - 25.1
     - 70.2
   * - ``hrdata[8]``
     - 363.8
     - 180.5
     - 24.7
     - 26.3

The read data lose up to 201 ps in the XOR at their inputs, within the
fabric clock's 1,666.67 ps. No slew, capacitance or fanout limit is broken,
so nothing was repaired.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 42)
     - Release 1.3 (runs 45 and 46)
     - Target
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
     - 0
   * - nets rerouted
     - n/a
     - 42
     - at most 100
   * - setup slack, worst of every mode and corner
     - +102.3 ps
     - +102.3 ps
     - at least +100.3 ps
   * - hold slack, worst of every mode and corner
     - +9.3 ps
     - +9.3 ps
     - at least +7.3 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 72.25 ps, 47.44 ps
     - 72.25 ps, 47.44 ps
     - unchanged
   * - static drop, VDD and VSS
     - 1.121%, 1.225%
     - 1.121%, 1.225%
     - within 0.01 points
   * - power at TT under the workload
     - 134.549 mW
     - 134.551 mW
     - at most 134.60 mW

Sign-off of ``mxu_version`` on this build (run 45, with ``--record``): SIGNOFF
PASS, 30 checks passed, antenna, rebuilt views and faults not applicable,
its goals (the targets above that sign-off measures) included::

   PASS  frozen       18 of 18 items passed, 149 s
   PASS  mutants      21 of 21 items passed, 668 s
   PASS  drc          3 of 3 items passed, 844 s
   PASS  goals        19 of 19 items passed, 0 s
   SIGNOFF PASS mxu_version: 30 passed; not applicable: antenna, rebuilt, faults, record

Its mutants fall in ``mxu_host_ahb``, the host that holds it and the top's
own logic (the top cannot be kept). Two survive, both on states that no legal
bus or pass reaches: ``ahb_hreadyout`` stuck at 1 in the transfer decode,
which differs only while the slave's own ERROR drives ``hready`` low, and bit
15 of the checker's group number, which a pass of at most 256 groups never
sets: 29 of 30 caught in the general draw and 19 of 20 in the control draw. Coverage of the patched RTL: 99.75% of lines and 99.25% of branches,
none missed in ``mxu_host_ahb``.

Unchecked or open: the masks of M4, M5, V3 and V4 change although the new
wires use none of them; the minor number is set by moving the XOR inputs, but
no stage yet takes such a change without a difference to prove (the next
change must bring its own patch).
