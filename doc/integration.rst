Hamal-MXU integration notes
===========================

Hamal-MXU is delivered as one hard macro ``mxu`` in ASAP7, closed for
1.125 GHz at the slow corner (SS, 0.63 V, 100 °C), and in a second speed
grade for 1.2 GHz. It holds eight instances of the hardened tile ``mxu_tile``
and nine SRAMs, or seven in the wide-memory derivative of the 1.2 GHz grade,
and its die is 215.352 × 314.55 µm. The behaviour at its ports and registers
is specified in the *Hamal-MXU interface* document, and the floorplan and budgets behind these
notes are derived in the *Hamal-MXU plan*. These notes give what the SoC needs
to place, connect and time the block.

Figures that come from a layout are given in tables whose title names the
run. Unless a table names another, the run is the release build of release
1.0, commit ``4440d4d`` (run 23), built by ``make signoff`` and then ``make
handoff`` in a clean checkout, and the sections on the later releases and on
the wide-memory derivative give what each of them changed. The outline, the
pin edges and the budgets are frozen, and the other figures change with each
layout run.

Release 1.1
-----------

Release 1.1 adds the checker self-test (``CTRL`` bits ``INJECT`` and
``INJECT_BIT``) by an ECO on the routed top of release 1.0. The outline, the
pins and their order, the power grid, the clock tree and the tile are those of
1.0, and every released cell stands where it stood, so the LEF, the pin
budgets and the power hook-up below hold for 1.1 unchanged. The views of
``mxu`` in the hand-off of 1.1 are those of the top after the ECO, and the
tile's are those of 1.0. The figures in the tables below come from run 23
(release 1.0) unless a table names another run. The ECO moved these:

.. list-table:: Top after the ECO (run 26, the release build of ``937af92``) against run 23
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, SS
     - +71.6 ps
     - +31.4 ps, on the checker's expected-sum register
   * - hold slack, func, FF
     - +4.4 ps
     - +3.9 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 91.45 ps, 47.99 ps
     - 91.57 ps, 48.04 ps
   * - static drop, VDD and VSS
     - 1.229%, 1.176%
     - 1.230%, 1.178%
   * - power at TT under the workload
     - 134.69 mW
     - 134.72 mW

Release 1.2
-----------

Release 1.2 lays the top out again from its sources, with the self-test of
release 1.1 in them. For the SoC the abstract is unchanged: the outline, the
pins with their layers, shapes and places, and their order are those of 1.1,
which sign-off's frozen check compares against release 1.1 built from its
commit. The tile, its views and its power are those of 1.0. The power grid,
the bumps and the port budgets are unchanged. The top's timing views, its
netlist, its power, its scan chains and its spare cells are new. The views of
``mxu`` in the hand-off of 1.2 are those of the new layout.

.. list-table:: Top of release 1.2 (run 42, the release build of ``39baf6c``) against release 1.1 (run 26)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, worst of every mode and corner
     - +31.4 ps
     - +102.3 ps
   * - hold slack, worst of every mode and corner
     - +3.9 ps
     - +9.3 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 91.57 ps, 48.04 ps
     - 72.25 ps, 47.44 ps, on sign-off's extraction
   * - static drop, VDD and VSS
     - 1.230%, 1.178%
     - 1.121%, 1.225%
   * - power at TT under the workload
     - 134.72 mW
     - 134.55 mW

The top's scan chains keep their ports and clocks, but not their lengths or
polarities, so the SoC's test patterns for the top's chains are made anew:

.. table:: The top's own scan chains (run 42)

   ==========  ========  ==========  ===============
   Chains      Clock     Flops each  Polarity
   ==========  ========  ==========  ===============
   32 to 38    core_clk  730         not inverting
   39          core_clk  724         not inverting
   40, 41      fab_clk   382         not inverting
   ==========  ========  ==========  ===============

The tiles' chains 0 to 31 are as in the table of section Scan.

Spare cells
~~~~~~~~~~~

The top holds 248 spare cells for metal-only changes, in four clusters
beside the logic most likely to change. Each cluster holds 16 inverters
(``INVx1``), 10 NAND2 and 10 NOR2 (``NAND2x1``, ``NOR2x1``), 8 XOR2
(``XOR2x1``), 8 AO22 (``AO22x1``, the kit's nearest to a 2:1 mux, with a
spare inverter for the select's complement) and 10 scan flops (``SDFHx1``,
some sized up by repair), all RVT, and 11 tie cells (``TIELOx1``), one for
every six spares.

.. table:: Spare clusters (run 42)

   ==========  ===========================  =====================================
   Cluster     Beside                       Flops
   ==========  ===========================  =====================================
   checker     ``u_checker``, in the spine  10 on ``core_clk``
   host        ``u_host``, in the band      8 on ``fab_clk``, 2 on ``core_clk``
   seq         ``u_seq``, in the band       10 on ``core_clk``
   out         ``u_out``, in the spine      10 on ``core_clk``
   ==========  ===========================  =====================================

Each spare is named ``spare_<cluster>_<kind>_<n>``. Gate inputs and flop data
inputs are tied low, and gate outputs are open; the gates and their tie nets
are held against repair (dont_touch), which a metal-only change must lift on
the cells that it uses. Each spare flop is on a leaf net of its clock's tree,
takes ``scan_en``, and already sits in its clock's scan chain, so a flop put
into use keeps its chain: only its data input is taken off the tie. The name,
cell and place of every spare in the final layout are listed in
``runs/cells_release_1.2.rst`` (written by ``make count-cells``), and the
picture ``doc/figures/mxu_spare_cells.png`` draws them.

Release 1.3
-----------

Release 1.3 adds the read-only register ``VERSION`` at ``0x014`` (see the
interface specification) in metal alone, on spare cells of the host cluster
of release 1.2's top. Every cell of release 1.2 stands where it stood, with
its size; the outline, the pins and their order, the power grid, the clock
tree and the scan chains are those of 1.2, so the LEF, the port budgets, the
power hook-up and the chains of release 1.2 hold unchanged. The tile and its
views are those of 1.0.

The views of ``mxu`` in the hand-off of 1.3 are those of the changed top:
its timing views change only on the AHB slave's paths, and its netlist,
DEF, GDS and SPEF only on the changed nets. Its LEF holds the same pins,
shapes and obstructions as release 1.2's, listed in another order. The masks that change are M1 to
M5 and the vias V1 to V4; M6 to M9, V5 to V9 and every base layer are
unchanged, which sign-off's frozen check compares against release 1.2.

.. list-table:: Top of release 1.3 (run 46, the release build of ``09b5652``) against release 1.2 (run 42)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, worst of every mode and corner
     - +102.3 ps
     - +102.3 ps
   * - hold slack, worst of every mode and corner
     - +9.3 ps
     - +9.3 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 72.25 ps, 47.44 ps
     - 72.25 ps, 47.44 ps
   * - static drop, VDD and VSS
     - 1.121%, 1.225%
     - 1.121%, 1.225%
   * - power at TT under the workload
     - 134.55 mW
     - 134.55 mW

The minor number's four low bits each pass an XOR2 at their register's
input. Its B input is on the read net ``eco_version_8`` for a 1 and on a
tie-low net for a 0, so a later metal-only change sets a minor number up to
15 by moving those inputs alone:

.. table:: Minor number cells (release 1.3 reads minor 3)

   ====  =====================  ========================  =====================================
   Bit   Cell                   B input now               Register
   ====  =====================  ========================  =====================================
   0     ``spare_host_xor_6``   ``eco_version_8`` (1)     ``u_host.u_ahb.ahb_hrdata[0]``
   1     ``spare_host_xor_5``   ``eco_version_8`` (1)     ``u_host.u_ahb.ahb_hrdata[1]``
   2     ``spare_host_xor_7``   ``spare_host_tie_7_low``  ``u_host.u_ahb.ahb_hrdata[2]``
   3     ``spare_host_xor_3``   ``spare_host_tie_3_low``  ``u_host.u_ahb.ahb_hrdata[3]``
   ====  =====================  ========================  =====================================

Such a change lifts the hold on those cells and on the tie nets that gain
or lose a pin. The read's complement is on ``eco_version_9``. The major
number is fixed until the top is laid out again.

The release uses 16 of the host cluster's 66 spare gates: 1 inverter, 5
NAND2, 5 NOR2, 4 XOR2 and 1 AO22. Left in the host cluster are 15
inverters, 5 NAND2, 5 NOR2, 4 XOR2, 7 AO22, 11 tie cells and all 10 flops,
and the checker, sequencer and output clusters are untouched. The spares
used, their connections and the nets changed are listed in
``runs/eco_version.rst``, and ``doc/figures/mxu_version_change.png`` draws
them.

Speed grade 1.2 GHz
-------------------

Release 1.3 at 1.2 GHz is release 1.3's function laid out again at both
levels for a ``core_clk`` of 833.33 ps at SS, as a second hard macro for the
same slot. ``VERSION`` reads ``0x00000103`` in both grades, and the grade is
told apart by its macro's views and the hand-off's ``MANIFEST``. The fabric
clock, the port budgets in picoseconds, the resets and the modes are those of
`Port budgets`_ and `Clocks`_, with the core period at 833.33 ps.

For the SoC the abstract is unchanged: the outline, the pins with their
layers, shapes and places, and their order are those of releases 1.1 to
1.3, which sign-off's frozen check compares against release 1.1 built from
its commit. The supply pins, the power grid and the bumps are those of
release 1.1 as well, which ``make check-grid`` compares segment by segment.
The tile keeps release 1.0's outline and pins. Everything else is new: both
levels' netlists, timing views, SPEF and power, the clock trees, the scan
chains and the spare cells.

.. list-table:: Release 1.3 at 1.2 GHz (run 51) against release 1.3 at 1.125 GHz (run 46)
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - setup slack, worst of every mode and corner, tile and top
     - +39.0 ps, +102.3 ps
     - +34.4 ps, +41.9 ps
   * - hold slack, worst of every mode and corner, tile and top
     - +11.2 ps, +9.3 ps
     - +10.3 ps, +4.2 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 72.25 ps, 47.44 ps
     - 68.75 ps, 43.13 ps
   * - static drop at the top, VDD and VSS
     - 1.121%, 1.225%
     - 1.19%, 1.27%
   * - power at TT under the workload, tile and top
     - 7.62 mW, 134.55 mW
     - 8.49 mW, 146.16 mW

.. list-table:: Clock arrival after the edge at the block's clock pin, mean of early and late (run 51)
   :header-rows: 1

   * - Pins
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` reference register (``u_tile_port_5.cfg_scale[12]``)
     - 377.8
     - 229.6
   * - ``core_clk`` at the top's 5,834 registers
     - 346 to 403
     - 211 to 247
   * - ``core_clk`` at the 9 SRAMs
     - 342 to 365
     - 207 to 221
   * - ``core_clk`` at the 8 tiles' clock pins
     - 188 to 197
     - 118 to 127
   * - registers inside a tile, from its pin (the tile's mean)
     - 210.1
     - 116.7
   * - ``fab_clk`` reference register (``u_link.u_stage_1.out_data[1]``)
     - 296.9
     - 174.3
   * - ``fab_clk`` at the top's 764 registers
     - 282 to 301
     - 165 to 178

The core clock's tree is shorter than release 1.3's: the top's registers
arrive at 346 to 403 ps at SS against 393 to 434 ps in release 1.3, and the
tiles' clock pins at 188 to 197 ps against 234 to 238 ps. The SoC's
registers at the ports are clocked at the grade's reference latency to keep
the budgets, which names another reference register than release 1.3's.

The scan chains keep their ports, clocks, lengths and polarity (every chain
not inverting), but their order of flops is new in both levels, so the SoC's
test patterns are made anew. The tile's chains hold 714, 714, 714 and 712
flops, and the top's own chains 32 to 38 hold 730, chain 39 724 and chains
40 and 41 382 each (run 51).

The 248 spare cells stand in release 1.2's four clusters, each centred where
release 1.2 put it, with the kinds, names and ties of section Spare cells.
All of them are unused. ``VERSION`` is synthesized from the sources in this
grade, so the minor number's XOR2 cells of release 1.3 do not exist here;
a metal-only change of the grade maps its difference onto these spares with
``make METAL_PATCH=FILE METAL_CHANGE=FILE metal-final``. The name, cell and
place of every spare are listed by ``make count-cells``.

The hand-off of the grade (``make handoff`` on the grade's commit) delivers
``mxu`` and ``mxu_tile`` of the grade, with databases, GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, constraints per mode and the flat timing reports. The
views of release 1.3 at 1.125 GHz are built from its commit: ``git checkout
09b5652``, then ``make signoff`` and ``make handoff`` in a clean checkout
(about an hour on 8 threads), which deliver the top of 1.3 and the tile of
1.0 in ``build/handoff``.

Release 1.3.1 at 1.2 GHz
------------------------

Release 1.3.1 at 1.2 GHz is the 1.2 GHz grade with its tile laid out again
for less power. The function, the programming model (``VERSION`` reads
``0x00000103``), the ports, the clocks and the modes are those of release 1.3
at 1.2 GHz, and so are the top's abstract, grid, bumps and layout: the top's
database, DEF, netlist and SPEF are byte for byte the grade's. What changes
for the integrator is the tile inside it and every view that reads the tile.

.. list-table:: Release 1.3.1 against release 1.3 at 1.2 GHz
   :header-rows: 1

   * - Item
     - 1.3 at 1.2 GHz
     - 1.3.1 at 1.2 GHz
   * - ``mxu`` abstract (LEF), pins, grid, bumps
     - releases 1.1 to 1.3
     - unchanged
   * - ``mxu`` timing views
     - written with the grade's tile
     - written anew with the revised tile's views
   * - ``mxu`` GDS
     - the grade's tile inside
     - the revised tile inside, the top's own shapes unchanged
   * - power at TT under the workload
     - 146.16 mW (121.8 pJ per core cycle)
     - 139.22 mW (116.0 pJ)
   * - static drop, VDD and VSS
     - 1.19%, 1.27%
     - 1.19%, 1.27%
   * - core-clock spread across the hierarchy, SS and FF
     - 68.75 ps, 43.13 ps
     - 68.75 ps, 43.13 ps
   * - worst setup at SS and hold at FF of the top
     - +41.9 ps, +4.2 ps
     - +32.5 ps (a tile scan output in the functional mode), +4.2 ps

The tile's clock insertion delay is held within 5 ps of the grade's tile, so
the top's tree, SRAM taps and tile-port registers keep their balance; the
clock arrivals of the table above stand, with the registers inside a tile at
215.0 ps from its pin at SS and 116.9 ps at FF (210.1 and 116.7 ps in the
grade). The tile's timing view states a minimum period of 816.8 ps at its
clock pin, which the top's sign-off holds against 833.33 ps. The SoC's
constraints, port budgets and reference registers do not change.

The hand-off (``make handoff`` on the revision's commit) delivers ``mxu`` and
``mxu_tile`` of the revision, and its ``MANIFEST`` names each file's release: ``mxu.odb``,
``mxu.def``, ``mxu.v`` and ``mxu.spef`` as the layout of 1.3 at 1.2 GHz, and
the tile's files as laid out again for power. Release 1.3 at 1.2 GHz is built
from its commit: ``git checkout 04a069b``, then ``make signoff`` and ``make
handoff`` in a clean checkout beside the locked limits (about 35 minutes on 8
threads).

Release 1.3.2 at 1.2 GHz
------------------------

Release 1.3.2 at 1.2 GHz changes when ``PENDING`` falls, and nothing else
that software or the SoC sees. ``PENDING`` now falls with the first status
copy that shows an accepted pass, within 12 fabric cycles of the core edge
after the acceptance, instead of after a second status round trip (up to
16.9 cycles in 1.3.1). ``BUSY`` still has no gap, a ``CTRL`` write that
``PENDING`` no longer refuses meets an idle start handshake, and either reset
clears ``PENDING``. ``VERSION`` still reads ``0x00000103``, since no
register, field or rule that software uses changes; a driver that polls
``PENDING`` before writing the next ``START`` simply sees it fall sooner.

The change is made in metal alone on the routed top of release 1.3.1 at
1.2 GHz. Every cell stands where it stood, with its size; the outline, the
pins and their order, the power grid, the clock tree, the SRAM taps and the
scan chains are 1.3.1's, so the LEF (the changed top's abstract holds
the same pins, shapes and obstructions, which ``make handoff`` compares, and
the hand-off carries release 1.3.1's file), the port budgets, the power hook-up and the chains of release
1.3.1 hold unchanged. Two spare flops that already sat in chains now hold
state, ``spare_host_flop_3`` in a core-clock chain and ``spare_host_flop_4`` in
a fabric-clock chain, with their scan paths as before: every chain keeps its
ports, clock, length and polarity (32 to 38: 730 flops, 39: 724, 40 and 41:
382), which ``make metal-scan-shift`` traces and shifts. The masks that change
are M1 to M4 and the vias V1 to V3; M5 to M9, V4 to V9 and every base layer
are 1.3.1's, which sign-off's frozen check compares. The tile and its views
are release 1.3.1's.

.. list-table:: Top of release 1.3.2 (run 58) against release 1.3.1 at 1.2 GHz (run 56)
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.3.2
   * - setup slack, worst of every mode and corner
     - +32.5 ps
     - +32.5 ps
   * - hold slack, worst of every mode and corner
     - +4.2 ps
     - +4.2 ps
   * - core-clock spread across the hierarchy, SS and FF
     - 68.75 ps, 43.13 ps
     - 68.75 ps, 43.13 ps
   * - static drop, worst rail
     - 1.27%
     - 1.27%
   * - power at TT under the workload
     - 139.15 mW
     - 139.15 mW

The change uses 13 of the host cluster's 73 spares: 3 inverters, 3 NAND2,
2 NOR2, 3 AO22, one core-clock and one fabric-clock flop. Left in the host
cluster are 13 inverters, 7 NAND2, 8 NOR2, all 8 XOR2, 5 AO22, 11 tie
cells, one core-clock and seven fabric-clock flops, and the checker,
sequencer and output clusters are untouched. The spares used, their
connections and the nets changed are listed in ``runs/eco_pending.rst``, and
``doc/figures/mxu_pending_change.png`` draws them.

The hand-off of 1.3.2 (``make handoff`` on the release's commit) delivers the
changed top's database, DEF, GDS, netlist, SPEF, timing views, constraints per
mode and flat timing reports, with release 1.3.1's LEF and tile views
unchanged. Its ``MANIFEST`` names each file's release. Since the wide-memory
derivative, the current commit builds the derivative's top instead, and
release 1.3.2 at 1.2 GHz with its hand-off is built from its own commit:
``git checkout 615366b``, then ``make signoff handoff`` in a clean checkout.
That commit also builds release 1.3.1's top, as the start of the change
(``make top-final``), and release 1.3.1's own views are built by ``make`` on
its commit, 0e1811f.

Wide-memory derivative of release 1.3.2 at 1.2 GHz
--------------------------------------------------

The wide-memory derivative is a second hard macro of release 1.3.2 at
1.2 GHz for SoCs whose memory set offers the 256x256 SRAM but no 256x128. It
holds the weight buffer in two ``fakeram7_256x256`` instead of four
``fakeram_256x128``, with the function, ports, programming model and slot of
release 1.3.2 at 1.2 GHz. Its top is the level ``mxu_wide_1200`` of the module
``mxu``, laid out again from sources that contain release 1.3.2's change, so
``PENDING`` behaves as in 1.3.2. The tile is release 1.3.1's
``mxu_tile_1200``, unchanged.

The derivative places seven SRAMs of three macros. Its ``mxu.gds`` holds each
of them as an empty cell under its macro's name, so the SoC merges two
``fakeram7_256x256`` layouts, four ``fakeram_256x64`` and one
``fakeram7_256x32`` into those cells before its DRC and LVS. It needs no
``fakeram_256x128``.

.. list-table:: SRAM macros of the derivative and of release 1.3.2 at 1.2 GHz
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Release 1.3.2
     - Derivative
     - Power each in the drop analysis
   * - ``fakeram_256x128``
     - 16.72 × 84
     - 4, ``u_wbuf_0`` to ``u_wbuf_3``
     - none
     - 4.27 mW
   * - ``fakeram7_256x256``
     - 33.25 × 84
     - none
     - 2, ``u_wbuf_0`` and ``u_wbuf_1``
     - 8.53 mW, twice the 256x128's, since the specification gives no figure
   * - ``fakeram_256x64``
     - 16.72 × 42
     - 4, ``u_abuf_0`` to ``u_abuf_3``
     - 4, the same
     - 2.67 mW
   * - ``fakeram7_256x32``
     - 8.36 × 42
     - 1, ``u_wsum``
     - 1, the same
     - 1.60 mW
   * - all SRAMs
     -
     - 9, 29.36 mW
     - 7, 29.34 mW
     -

``u_wbuf_0`` holds the weights of tile columns 0 and 1, and ``u_wbuf_1`` those
of columns 2 and 3. A load beat to half h of a step writes exactly one word of
``u_wbuf_h``, so the load map at the ports is unchanged (*Hamal-MXU
interface*, section Load port). The places of the seven SRAMs are given in
`SRAM macros`_. The wide macro's typical timing view gives the same
clock-to-output, setup and hold as the 256x128's.

For the SoC the abstract is unchanged. The outline, the pins with their
layers, shapes and places, and their order are those of releases 1.1 to
1.3.2. Sign-off's frozen check compares them with its start, the top of
release 1.1 built from that release's commit, and the derivative's ``mxu.lef``
of run 62 holds the same pins, shapes and obstructions as release 1.3.2's
hand-off LEF of run 59 (``flow/lef_compare.py``: 1,100 pins, 15 obstruction
lines). The tiles, the spine, the
channels and the bump array are release 1.3.2's. ``make check-grid``
compares the supply pins and the M7 to M9 grid with release 1.1's everywhere,
and M1 to M6 outside the SRAM band and the gap below it, where the grid
follows the new macros. The port
budgets, clocks, resets and modes are those of the 1.2 GHz grade. Everything
else of the top is new: its netlist, timing views, SPEF and power, its clock
tree with the SRAM taps, its placement and its spare cells.

``VERSION`` still reads ``0x00000103``, since no register, field or rule that
software uses changes. The derivative is told apart by its hard macro, whose
GDS and netlist hold ``fakeram7_256x256`` where release 1.3.2's hold
``fakeram_256x128``, and by its hand-off views, whose ``MANIFEST`` names the
level ``mxu_wide_1200`` for every file of the top.

The scan chains keep their ports and clocks. The top's own chains start at
``scan_in[32]`` to ``scan_in[39]`` on ``core_clk`` and at ``scan_in[40]`` and
``scan_in[41]`` on ``fab_clk``, and the tiles' chains are release 1.3.1's.
The top's chains are stitched again on the new layout, so the SoC's test
patterns for them are made anew. The table comes from tracing the chains
through the final netlist and shifting a pattern through every one of them
(``make scan-shift``, run 62).

.. table:: The derivative's own scan chains (run 62)

   ==========  ========  ==========  ===============
   Chains      Clock     Flops each  Polarity
   ==========  ========  ==========  ===============
   32 to 38    core_clk  728         not inverting
   39          core_clk  721         inverting
   40          fab_clk   383         inverting
   41          fab_clk   382         not inverting
   ==========  ========  ==========  ===============

The core domain holds 28,649 flops in 40 chains (22,832 in the tiles' 32) and
the fabric domain 765 flops in 2 chains.

``make handoff`` delivers the derivative's top and release 1.3.1's tile (see
`Hand-off views`_). Release 1.3.2 at 1.2 GHz, with its four 256x128, stays
buildable from its commit, 615366b (see `Release 1.3.2 at 1.2 GHz`_).

Area recovery in the derivative's top
-------------------------------------

The revision lays the derivative's top out again from the same sources,
synthesized netlist, tile, floorplan and limits, and takes out the repair
buffers that the final layout does not need (``runs/area_recovery.rst``).
For the SoC nothing changes at the abstract: the outline, the pins with
their layers, shapes and places, their order, the obstructions and the
supply pins are those of the derivative as released, which sign-off's frozen
check compares with release 1.1's start. ``VERSION`` still reads
``0x00000103``, the SRAMs and their places are the same, and the spare
cells stand where the derivative's stood, cell for cell.

What changes is the top's netlist and what rests on it. The top holds
27,762 cells of its own instead of 32,332, in 4,393.9 µm² instead of
4,838.1 µm², and its timing views, SPEF and power are new. The scan chains
keep their ports, clocks, lengths and order, since they are stitched on the
same global placement. The top's power at TT under the workload is
131.03 mW (132.18 mW), and its own share 16.48 mW (17.95 mW).

The hand-off's ``MANIFEST`` names the area recovery for every file of the
top, so that its views are told apart from those of the derivative as first
released. That derivative stays buildable from its commit, 5f1d28a: ``git
checkout 5f1d28a``, then ``make signoff handoff`` in a clean checkout.

Load port's reset repair in the derivative's top
------------------------------------------------

The repair holds ``ld_ready`` low at the first ``core_clk`` edge that a core
reset holds, as at the later ones, so a beat offered there is no longer
taken and lost (``runs/load_port_reset.rst``). A loader that offers each
beat until ``ld_valid`` and ``ld_ready`` are both high at an edge needs no
change. ``ld_ready`` still rises at the third ``core_clk`` edge after
``core_rst_n`` rises, and ``VERSION`` still reads ``0x00000103``.

The abstract, the SRAMs and their places, the scan chains' ports, clocks,
lengths and polarity, and the spare clusters' centres are those of the
derivative. The top is laid out again from the changed sources, so its
netlist, timing views, SPEF and power are new. It holds 26,802 cells of its
own in 4,316.1 µm², and its power at TT under the workload is 130.51 mW, of
which 15.79 mW is its own share. The hand-off's ``MANIFEST`` names the
repair for every file of the top. The area recovery without the repair
stays buildable from commit 61a2ee6.

Hand-off views
--------------

``make handoff`` builds both levels from their sources when their layouts are
missing, the top as the wide-memory derivative (``mxu_wide_1200``) and the
tile as release 1.3.1's (``mxu_tile_1200``). It then runs the flat timing at
the slow and the fast corner, reads each constraint set back alone, and
collects the views of the derivative's top and of the tile in
``$(BUILD)/handoff``, with a ``MANIFEST`` that gives the release and level of
each file. The tile's views are included so that the top can be timed flat or
rebuilt, and the SoC normally needs only those of ``mxu``. Up to release 1.3.2
the hand-off carried the top of that release, with four 256x128, and the
earlier releases are built from the commits that their sections name.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
     - Rests on
   * - routed database
     - ``mxu.odb``, ``mxu_tile.odb``
     - the layout tool's own database of each level, for an ECO or a
       rebuild of the views
     - the final layout as routed, before extraction
   * - DEF
     - ``mxu.def``, ``mxu_tile.def``
     - the same layout for other tools, which cannot read the database
     - as above
   * - GDS
     - ``mxu.gds``, ``mxu_tile.gds``
     - the layout for the SoC's DRC, LVS and tape-out merge
     - the kit's cell layouts, and the tile's own GDS merged into ``mxu``.
       The SRAMs are empty cells (see `SRAM macros`_).
   * - LEF
     - ``mxu.lef``, ``mxu_tile.lef``
     - the abstract for placement and routing in the SoC
     - the final database: outline, pins and obstructions
   * - Liberty
     - ``mxu.SS.lib``, ``mxu.TT.lib``, ``mxu.FF.lib`` and the same of
       ``mxu_tile``
     - the timing model of each corner for the SoC's timing and synthesis
     - the final layout with its extracted parasitics, one corner a session,
       written without port drivers. The top's model rests on the SRAMs'
       typical view and on the tile's model, and it leaves out the bounds of
       the clock-domain crossings, so its arcs between the clocks are
       tighter than the constraints.
   * - netlist
     - ``mxu.v``, ``mxu_tile.v``
     - the routed netlist with its scan chains stitched, for gate-level
       simulation, equivalence and flat timing
     - the final database, without filler and tap cells, which hold no logic
   * - SPEF
     - ``mxu.spef``, ``mxu_tile.spef``
     - parasitics for flat timing with the netlists
     - one extraction of the routed metal (see below)
   * - SDC
     - ``mxu.func.sdc``, ``mxu.shift.sdc``, ``mxu_tile.func.sdc``,
       ``mxu_tile.shift.sdc``
     - the constraints of each mode for timing the block from its netlist
     - the project's constraints of each level and mode, applied to the
       final layout (see `Constraint sets`_)
   * - flat timing report
     - ``flat_timing.SS.rpt`` and ``flat_timing.FF.rpt``
     - the stall, broadcast and weight paths, the SRAMs' inputs and reads,
       and the core-clock spread across both levels at the slow and the
       fast corner
     - the routed netlists of both levels with each level's parasitics

The kit has one set of extraction rules for every corner. The flow therefore
extracts each routed level once, and the same SPEF serves SS, TT and FF. Each
corner's timing session of the views extracts again with the same rules and
gets the same values.

Constraint sets
~~~~~~~~~~~~~~~

Each SDC is written from the final database in a session that reads the
project's constraints under one mode, so it holds plain commands only. The
mode is fixed by the file, and no environment variable, sourced helper or
computed budget is left. Each port budget is a number, counted from the clock
arrival at a named register near the mean of its clock tree (``-reference_pin``),
so that the budgets hold for the SoC's registers when they are clocked at
that latency (see `Clocks`_). Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF, as the block was
closed. No library of a corner is named, and the SRAMs' derate names the
kit's own SRAM libraries, so each set reads at any corner.

Each set is read back in a fresh OpenSTA session with the final netlist and
the libraries of SS and of FF, and with no mode variable set. The check
requires that every name is found, that every port but the clocks has a
setup and a hold budget, that every register is clocked by one clock, and
that no loop is found. In ``func`` it also requires every endpoint to be
timed. In ``shift`` that item is left unchecked. The kit's clock gate times
its rising edge by a plain arc beside two conditional falling arcs, and once
the held ``scan_en`` makes one of those conditions true, OpenSTA disables the
plain arc. The registers behind every clock gate then get no rising edge in
OpenSTA, and their scan paths go untimed there. The project's own
constraints show the same in OpenSTA in ``shift``, so this is a matter of the
reader and the kit's view rather than of the written sets. A set that lost
one budget line, or names a port that is not there, is seen to fail the check
(``make test-handoff``).

.. table:: Read-back of the constraint sets in OpenSTA at SS and FF (run 23)

   ======================  ==============================  =====================================
   Set                     Names, budgets, clocks, loops   Endpoints
   ======================  ==============================  =====================================
   ``mxu.func.sdc``        pass                            every endpoint timed
   ``mxu_tile.func.sdc``   pass                            every endpoint timed
   ``mxu.shift.sdc``       pass                            unchecked, 11,307 untimed at SS
   ``mxu_tile.shift.sdc``  pass                            unchecked, 5,777 untimed at SS
   ======================  ==============================  =====================================

.. table:: Reference registers of the constraint sets (run 23)

   ============  ============  =========================================================
   Level         Clock         Reference register, both modes
   ============  ============  =========================================================
   ``mxu``       ``core_clk``  ``u_tile_port_5.wt_data[48]$_DFF_P_/CLK``
   ``mxu``       ``fab_clk``   ``u_link.u_stage_1.out_data[110]$_DFF_P_/CLK``
   ``mxu_tile``  ``core_clk``  ``u_config.g_channel[6].channel_bias[11]$_DFF_P_/CLK``
   ============  ============  =========================================================

Outline and pins
----------------

The block is a rectangle of 215.352 × 314.55 µm with its origin at the lower
left corner. Its abstract obstructs every metal layer from M1 to M9 over the
whole outline. No SoC wire can cross it, which is why the fabric link runs
through the block.

All signal pins lie on the north edge except the fabric link, which enters on
the west edge and leaves on the east edge. The south edge has no pins. North
pins alternate between M5 and M7, and the link's pins between M4 and M6. The
table gives the span of each group along its edge, measured from the west end
for the north edge and from the south end for the side edges. Every pin's
exact shape is in ``mxu.lef``.

.. list-table:: Pin groups of ``mxu`` (run 23)
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span (µm)
     - Count
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``
     - M5, M7
     - 2.0 to 14.0
     - 43
   * - north
     - ``ahb_*`` but the six below, ``fab_clk``, ``fab_rst_n``
     - M5, M7
     - 62.7 to 67.6
     - 90
   * - north
     - ``ahb_hprot[1:0]``, ``ahb_hmastlock``, ``ahb_hburst``
     - M5, M7
     - 92.2 to 92.4
     - 6
   * - north
     - ``core_rst_n``, ``fault``
     - M7, M5
     - 92.7 to 92.8
     - 2
   * - north
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data``
     - M5, M7
     - 92.9 to 116.4
     - 67
   * - north
     - ``core_clk``
     - M5
     - 119.3
     - 1
   * - north
     - ``ld_ready``, ``ld_valid``, ``ld_addr``
     - M5, M7
     - 122.7 to 124.8
     - 13
   * - north
     - ``ld_data``
     - M5, M7
     - 128.9 to 170.2
     - 256
   * - north
     - ``scan_in``, ``scan_out``
     - M5, M7
     - 201.4 to 213.3
     - 42
   * - west
     - ``lnk_in_data``
     - M4, M6
     - 96.7 to 116.7
     - 288
   * - west
     - ``lnk_in_valid``
     - M4
     - 139.4
     - 1
   * - east
     - ``lnk_out_data``
     - M4, M6
     - 96.4 to 116.6
     - 288
   * - east
     - ``lnk_out_valid``
     - M4
     - 137.6
     - 1

The scan ports are split between the two ends of the north edge, and the LEF
gives which chain lies at which end. The west and east link pins lie across
the spine between the two tile rows, whose height is 94.77 to 129.6 µm.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9. Each is a set of 19
vertical straps, 2 µm wide, running from 1.07 to 313.48 µm over the height
of the die at a pitch of 10.8 µm. The SoC connects its supply to these
straps at the bump array below, which is where the block's static IR-drop
analysis feeds its grid. Each pad is 16 µm and feeds its strap at three
points 6 µm apart.

.. table:: Supply straps and bumps on M9 (run 23)

   ====  ====================================  =====================================
   Rail  Straps (x of the centre, µm)          Bumps (x and y of the pad centres, µm)
   ====  ====================================  =====================================
   VDD   14.88 + 10.8 k, k = 0 to 18           x = 15.08 + 43.2 i, i = 0 to 4,
                                               y = 25.88 + 43.2 j, j = 0 to 6
   VSS   11.68 + 10.8 k, k = 0 to 18           x = 33.48 + 43.2 i, i = 0 to 4,
                                               y = 47.48 + 43.2 j, j = 0 to 6
   ====  ====================================  =====================================

Below the M9 straps lie horizontal M8 straps of the same width and pitch,
and the mesh reaches the tiles' M6 supply pins and the top's own M5 and M6
straps through M7. The top's M5 straps stand in pairs every 2.7 µm, so that
no cell is more than 1.35 µm of rail from one, and they stop 2 µm short of
each tile, clear of the wires into its pins. The SRAMs' M4 rails are reached
by M5 straps of their own (see the *Hamal-MXU plan*, section Power).

The specification limits the static IR drop to 2% per rail. The block shares
it out as 0.5% inside a tile and 1.5% in the top's grid, measured from the
bumps, so the SoC's own drop up to the bumps is outside the block's share. The
top's analysis draws each tile's power from the tile's own sign-off run under
the testbench's sustained workload (7.62 mW at TT) and the specification's
estimates for the SRAMs (4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per
256x32), so its drop is an estimate. The 1.2 GHz grade scales these with the
clock, and the wide-memory derivative's powers are given in its own section.

Clocks
------

``core_clk`` (833.33 ps, 888.89 ps in the 1.125 GHz grade) and ``fab_clk``
(1,666.67 ps) enter on the north edge and are asynchronous to each other. The block was closed with 27 ps of setup
and 8 ps of hold uncertainty on ``core_clk``, 50 ps and 8 ps on ``fab_clk``,
and 5% of on-chip variation. The top clocks its own registers at about the
tiles' internal insertion delay, so the core-clock skew across the hierarchy
stays within the specification's 100 ps. Each SRAM is clocked ahead of the
registers that launch into its inputs, by a short chain of clock buffers of
its own, so that those inputs meet the macro's hold from the clock rather
than from delay cells. The SRAMs' clock pins count in the spread across the
hierarchy (see the *Hamal-MXU plan*, section SRAM clocks).

The latency that matters to the SoC is the one at the reference registers,
because every port budget counts from there. The SoC meets the budgets when
its registers at these ports are clocked at that latency after the same edge
at the block's clock pin. Any difference comes off the budget or adds to it.

.. list-table:: Clock arrival after the edge at the block's clock pin, mean of early and late (run 23)
   :header-rows: 1

   * - Pins
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` reference register
     - 433.9
     - 253.6
   * - ``core_clk`` at the top's 5,794 registers
     - 418 to 466
     - 247 to 278
   * - ``core_clk`` at the 9 SRAMs
     - 382 to 415
     - 234 to 250
   * - ``core_clk`` at the 8 tiles' clock pins
     - 257 to 268
     - 154 to 162
   * - registers inside a tile, from its pin
     - 197 to 209
     - 108 to 117
   * - ``core_clk`` at the 28,626 registers of both levels and the 9 SRAMs, late arrival (flat timing)
     - 405 to 497
     - 248 to 296
   * - ``fab_clk`` reference register
     - 290.1
     - 174.7
   * - ``fab_clk`` at the top's 749 registers
     - 285 to 303
     - 166 to 175

.. list-table:: Timing at the ports in ``func`` (run 23)
   :header-rows: 1

   * - Ports
     - Dir
     - Latest change at SS (ps)
     - Earliest change at FF (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``ld_ready``
     - out
     - 693.2
     - 336.7
     - 231.1
     - 91.2
   * - ``out_valid``, ``out_last``, ``out_data``
     - out
     - 806.3
     - 356.1
     - 162.0
     - 110.5
   * - ``fault``
     - out
     - 807.6
     - 400.2
     - 205.8
     - 154.7
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 587.0
     - 236.3
     - 672.8
     - 65.2
   * - ``lnk_out_*``
     - out
     - 822.3
     - 261.6
     - 271.6
     - 90.4
   * - ``ld_valid``, ``ld_addr``, ``ld_data``
     - in
     -
     -
     - 68.7
     - 27.9
   * - ``out_ready``
     - in
     -
     -
     - 82.8
     - 38.3
   * - AHB-Lite inputs
     - in
     -
     -
     - 187.7
     - 15.4
   * - ``lnk_in_*``
     - in
     -
     -
     - 283.0
     - 6.2

The output columns give when each output group changes after the clock edge
at the block's clock pin, at the slow and the fast corner. The slacks are
those left inside the block against the budgets of `Port budgets`_. All
figures come from OpenSTA on the views with the ``func`` set and the SPEF.

Port budgets
------------

A budget is the part of the clock period that belongs to the SoC outside the
pin. For an input it is the latest arrival after the reference register's
clock edge, and for an output it is the time that the SoC needs after the pin
before its capturing edge. Every port has a hold budget of 0 ps, so inputs
must hold until the reference register's clock edge and outputs change no
earlier than that edge. Every budget applies to all the signals of its
interface, and in ``shift`` every port has 30% of the 10 ns period each way.

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Clock
     - ``func`` (ps)
     - ``shift`` (ps)
   * - load port
     - ``ld_valid``, ``ld_addr[10:0]``, ``ld_data[255:0]`` in,
       ``ld_ready`` out
     - core
     - 400 each way
     - 3,000
   * - output stream
     - ``out_ready`` in, ``out_valid``, ``out_last``, ``out_data[63:0]`` out
     - core
     - 356 each way
     - 3,000
   * - fault
     - ``fault`` out
     - core
     - 311
     - 3,000
   * - AHB-Lite
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata[31:0]`` out
     - fab
     - 667 each way
     - 3,000
   * - link input
     - ``lnk_in_valid``, ``lnk_in_data[287:0]``
     - fab
     - 917
     - 3,000
   * - link output
     - ``lnk_out_valid``, ``lnk_out_data[287:0]``
     - fab
     - 833
     - 3,000
   * - scan, core chains
     - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``
     - core
     - 250.00 (30% of 833.33 ps)
     - 3,000
   * - scan, fabric chains
     - ``scan_in[41:40]``, ``scan_out[41:40]``, ``scan_en``
     - fab
     - 500.00 (30% of the period)
     - 3,000

The reset pins have no budget. They are asserted asynchronously and meet only
two-flop synchronizers in both domains, so their paths are bounded by
833.33 ps and keep no hold check. Every crossing between the clocks passes a
synchronizer or a handshake and is bounded by 833.33 ps in both modes, with no
hold check. In the 1.125 GHz grade the core scan budget is 266.67 ps and
these bounds are 888.89 ps. No path runs combinationally from an AHB-Lite
input to an AHB-Lite output, and ``ld_ready`` and ``out_valid`` come from
registers.

``fault`` follows the last beat of a faulted group by 4 ``core_clk`` cycles
without back-pressure (the *Hamal-MXU interface* document, section Fault
output), so a sink must hold a group until 4 cycles in which the stall
register is low have passed after its last beat. The fabric link repeats its
input two ``fab_clk`` cycles later and has no ready.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and may fall at any time. Each
is synchronized in both domains, so both clocks must run while either reset
is low. Each reset must be held low for at least 16 ``core_clk`` cycles and
at least 8 ``fab_clk`` cycles, as the *Hamal-MXU interface* document,
section Resets, specifies.

A domain's logic is held in reset at every rising edge of its clock from the
third after the pin falls to the second after it rises, so a port can still
complete a transfer in the first two cycles after the pin falls, and a beat or
pulse that the output stream or ``fault`` offers then can still be taken at the
third edge, which clears them. The tiles follow the top two ``core_clk`` cycles
later. Either reset can be applied alone and in any order. Load beats may be
offered in the first cycle after a reset ends and are accepted once
``ld_ready`` rises. AHB-Lite transfers may also begin then and get OKAY once
the slave is out of reset, up to three ``fab_clk`` cycles after ``fab_rst_n``
rises.

Scan
----

Scan is full and mux-D. In ``shift`` mode ``scan_en`` is high, both clocks run
at 100 MHz (10 ns) with the same uncertainties as in ``func``, and each chain
shifts on the rising edge of its own clock. In ``func`` ``scan_en`` must be
held low. Each chain holds the flops of one clock domain only, so no lockup
latch is needed between chains.

The chains are stitched by location after the first global placement. Once
the clock tree stands, each chain keeps its flops and ports but visits them
clock net by clock net, so that a flop's scan input nearly always comes from
a flop on the same leaf net of the tree and the shift path's hold carries
little skew (see the *Hamal-MXU plan*, section Scan).

The polarity is that of the data at ``scan_out`` against the data shifted in,
after the chain's length in cycles. The table comes from tracing the chains
through the final netlists and shifting a pattern through every one of them
in simulation (``make scan-shift``).

.. table:: Scan chains (run 23)

   ==========================  ========  ===============  ==========  ===============
   Chains                      Clock     Owner            Flops each  Polarity
   ==========================  ========  ===============  ==========  ===============
   4t, 4t + 1, 4t + 2          core_clk  tile t (0 to 7)  714         not inverting
   4t + 3                      core_clk  tile t (0 to 7)  712         not inverting
   32 to 38                    core_clk  top              725         inverting
   39                          core_clk  top              719         inverting
   40                          fab_clk   top              375         inverting
   41                          fab_clk   top              374         not inverting
   ==========================  ========  ===============  ==========  ===============

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The core domain holds
28,626 flops in 40 chains and the fabric domain 749 flops in 2 chains.

SRAM macros
-----------

The kit supplies its SRAMs as views only, a LEF abstract and one typical
timing view each, with no layout. The wide-memory derivative places them as
follows, with the orientations as DEF names them.

.. table:: SRAM instances of the wide-memory derivative (final layout of ``mxu_wide_1200``)

   ====================  ====================  ============  =================  ===========
   Instance              Macro                 Size (µm)     Origin (µm)        Orientation
   ====================  ====================  ============  =================  ===========
   ``u_wbuf_0.u_macro``  ``fakeram7_256x256``  33.25 × 84    22.626, 225.456    FN
   ``u_wbuf_1.u_macro``  ``fakeram7_256x256``  33.25 × 84    159.462, 225.456   N
   ``u_abuf_0.u_macro``  ``fakeram_256x64``    16.72 × 42    80.784, 267.6      FN
   ``u_abuf_1.u_macro``  ``fakeram_256x64``    16.72 × 42    80.784, 225.456    FN
   ``u_abuf_2.u_macro``  ``fakeram_256x64``    16.72 × 42    117.882, 267.6     N
   ``u_abuf_3.u_macro``  ``fakeram_256x64``    16.72 × 42    117.882, 225.456   N
   ``u_wsum.u_macro``    ``fakeram7_256x32``   8.36 × 42     103.518, 267.6     N
   ====================  ====================  ============  =================  ===========

Every SRAM has its pins on its west edge when placed N and on its east edge
when mirrored (FN). ``u_wbuf_0`` spans tile columns 0 and 1 and has its pins
at x = 55.88 µm, the centre of the channel between them, and ``u_wbuf_1``
spans columns 2 and 3 with its pins at x = 159.46 µm.

Releases 1.0 to 1.3.2 held the weights in four ``fakeram_256x128``, one above
each tile column, with the activation SRAMs and ``u_wsum`` where the
derivative has them.

.. table:: Weight SRAMs of releases 1.0 to 1.3.2 (run 23)

   ====================  ====================  ============  =================  ===========
   Instance              Macro                 Size (µm)     Origin (µm)        Orientation
   ====================  ====================  ============  =================  ===========
   ``u_wbuf_0.u_macro``  ``fakeram_256x128``   16.72 × 84    10.098, 225.456    N
   ``u_wbuf_1.u_macro``  ``fakeram_256x128``   16.72 × 84    61.884, 225.456    N
   ``u_wbuf_2.u_macro``  ``fakeram_256x128``   16.72 × 84    136.728, 225.456   FN
   ``u_wbuf_3.u_macro``  ``fakeram_256x128``   16.72 × 84    188.514, 225.456   FN
   ====================  ====================  ============  =================  ===========

Several figures of the block rest on these views and are therefore
estimates:

* Every timing figure and Liberty arc on a path through an SRAM uses its
  typical view at every corner. The SRAMs carry a derate of 10% (0.90 early
  and 1.10 late) in place of the 5% of the other cells to cover that.
* The IR-drop figures use the specification's SRAM powers, scaled with the
  clock in the 1.2 GHz grade, and for the 256x256, which the specification
  does not give, twice the 256x128's.
* DRC and LVS treat the SRAMs as black boxes. ``mxu.gds`` holds each SRAM as
  an empty cell under its macro's name, and the SoC must merge the SRAMs' own
  layouts into those cells before its DRC and LVS.
* Simulation of the netlist needs a model of each macro. The kit's models OR
  each write into the old word, so the block is simulated with the project's
  own models in ``model/sram``, which overwrite on a write and drive X on the
  read port while the chip enable is low.

Tile abstract
-------------

The top uses ``mxu_tile`` as a hard macro by its views, as the SoC uses
``mxu``. The tile is 45.792 × 89.64 µm. Its abstract obstructs M1 to M6 over
the whole outline, and the top's wires cross it on M7. All 218 signal pins
lie on the tile's south edge on M5, between 0.8 and 44.8 µm from its west end
(run 23). The tile's supply pins are 16 ``VDD`` and 16 ``VSS`` straps
on M6, each 0.288 µm high across 43.63 µm of its width at a pitch of 5.4 µm,
which the top's grid reaches through M7.

.. table:: Tile instances in ``mxu`` (run 23)

   ================================  =================  ===========
   Instances                         Origin y (µm)      Orientation
   ================================  =================  ===========
   ``u_tile_0`` to ``u_tile_3``      129.6              N
   ``u_tile_4`` to ``u_tile_7``      5.13               FS
   ================================  =================  ===========

The four columns start at x = 7.104, 58.896, 110.688 and 162.432 µm, with
channels of about 6 µm between them. The south row is mirrored so that both
rows face the spine with their pins.

Each of the tile's timing views is written from its routed layout at one
corner, without port drivers, since the clock port's driver would otherwise
enter every arc. The top's synthesis reads the slow view with the tile as a
black box, and its layout and sign-off read the views of each corner. The
tile's functional ports have 20% of the core period outside the tile
(166.67 ps, 177.78 ps in the 1.125 GHz grade) and its scan ports 30%. The top drives and takes every tile port
from registers beside the tile's pins, and only ``stall`` reaches logic
inside the tile before a register. The flat timing checks the stall,
broadcast and weight paths and the SRAMs' inputs and reads across both
levels, with the tiles' routed netlists and parasitics. Its spread counts the
SRAMs' clock pins with every register of both levels.

.. table:: Flat timing across both levels (run 23)

   =========================================================  ===========  ===========
   Section                                                    SS (ps)      FF (ps)
   =========================================================  ===========  ===========
   stall, setup slack (320 paths)                             183.2        529.1
   stall, hold slack                                          293.6        140.0
   broadcast, setup slack (288)                               384.0        630.5
   broadcast, hold slack                                      117.8        50.4
   weight, setup slack (2,048)                                201.2        419.4
   weight, hold slack                                         45.3         15.7
   SRAM inputs and reads, setup slack (1,178)                 146.8        441.0
   SRAM inputs and reads, hold slack                          100.6        17.3
   core-clock spread, 28,626 registers and 9 SRAM clock pins  91.4         48.0
   =========================================================  ===========  ===========
