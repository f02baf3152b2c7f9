Release 1.3 at 1.2 GHz
======================

The 1.2 GHz grade lays out release 1.3's function again at both levels for a
core clock of 833.33 ps at SS, in the slot of release 1.3. The sources are
release 1.3's, with ``VERSION`` folded in. The levels are ``mxu_tile_1200``
and ``mxu_1200`` (runs 47 to 51 of the run table). Release 1.3's figures are
those of its release run (run 46).

The tile's paths by cause
-------------------------

The tile sets the period. ``make path-groups`` (``flow/path_groups.tcl``)
takes every endpoint's worst setup path at SS on sign-off's extraction and
groups the endpoints by the logic in front of them. The first column is
release 1.3's tile with its own constraints, the second the same layout
timed at 833.33 ps, the third the grade's first layout (run 47) and the last
the grade's released tile (run 49). Each cell gives the group's worst slack
in ps, with the endpoints within 60 ps of the level's worst in brackets.

.. list-table::
   :header-rows: 1

   * - Group (endpoints)
     - 1.3 at 888.89 ps
     - 1.3 at 833.33 ps
     - run 47
     - run 49
   * - multiplier, ``product`` (1,024)
     - +38.8 (113)
     - −16.7 (113)
     - +36.4 (149)
     - +37.6 (142)
   * - accumulator (1,536)
     - +47.8 (194)
     - −7.8 (194)
     - +42.4 (85)
     - +46.9 (83)
   * - shadow registers (1,536)
     - +43.9 (182)
     - −11.7 (182)
     - +43.6 (84)
     - +44.9 (83)
   * - requantizer (426)
     - +43.9 (68)
     - −11.6 (68)
     - +32.6 (75)
     - +33.6 (72)
   * - drain (153)
     - +140.7
     - +85.2
     - +142.4
     - +127.9
   * - stall tree to the clock gates' enables (35)
     - +233.8
     - +189.3
     - +228.1
     - +214.5
   * - configuration (882)
     - +400.6
     - +361.7
     - +374.4
     - +352.8
   * - input registers (194)
     - +449.9
     - +405.4
     - +389.9
     - +382.1

At 833.33 ps release 1.3's tile misses by 16.7 ps in four groups, the
multiplier first, and every group in front of the drain keeps more than
85 ps. The multiplier's worst path is a Booth-style recode of ``act``, a
buffer to 15 loads, an OA222 select and a carry chain of 14 full adders and
majority gates into ``product``, 769 ps of logic. The stall tree to the clock
gates keeps about 190 ps, so neither clock-gate timing nor the tile's pins
set the period.

The cause is the mapping of the arithmetic for 888.89 ps. Synthesis reads the
period from the constraints, and for 833.33 ps it maps the same RTL with
faster adder trees: 13,544 cells and 2,056.7 µm² where release 1.3 had
12,787 and 1,998.4 µm² (+2.9% of area), and it expects to meet 833 ps with
3 ps to spare before layout. With the flow's repair aiming at 10 ps, the
first layout (run 47) met every group with 32.6 ps or more, the requantizer's
24 x 8 partial product now setting the period. No sizing or threshold swap
beyond the flow's own repair, no useful skew and no RTL change was needed,
and SLVT fell from 10.1% to 8.0% of the tile's cells.

Attempts
--------

Run 47, the tile. Synthesis at 833.33 ps, the 1.125 GHz grade's outline as a
fixed input (die 45.79 x 89.64 µm, 324 rows of 808 sites) and pins placed by
the flow: setup +32.8 ps at SS and hold +10.4 ps at FF on sign-off's
extraction, 2,380.5 µm², 8.33 mW. Every sign-off check passed but the record.
The review of the grade's constraints (P5 in the design review) found that
212 of the tile's 220 pins had moved, in an order as good as random.

Run 48, the top on run 47's tile, with release 1.2's repair aim of 70 ps:
+22.9 ps at global routing on ``out_ready`` to the skid buffer's clock gate,
whose clock arrives 264 ps before the registers' mean, and +29.2 ps on the
load port's address into the entry registers. The 400 ps load-port budget
leaves those registers about +47 ps at best, so repair added buffers toward
an aim that cannot be met (P7). It was not routed.

Run 49, the tile. The floorplan reads every signal pin from release 1.0's
tile, which the release 1.1 worktree builds, and sign-off's frozen check
compares ports, pins, pin order and outline with it. Setup +34.4 ps, hold
+10.3 ps, 2,390.8 µm² (63.3% of the core by sign-off's figure), 8.49 mW.
SIGNOFF PASS, recorded. The wires to the kept pins are longer
(74,159 µm against 70,645 µm), which costs 0.16 mW.

Run 50, the top on run 49's tile, with the repair aiming at 25 ps. Global
routing left no edge short of tracks (52 edges over the router's reserve)
with +35.4 ps. After routing, the last hold repair on sign-off's extraction
and fill: setup +41.9 ps at SS on the load port, hold +4.2 ps at FF from the
weight spine into a tile-port register. Its first sign-off read the tiles at
run 47's 8.33 mW (144.88 mW); run 51 is the sign-off of the same layout with
the released tile's 8.49 mW, recorded: SIGNOFF PASS, 146.16 mW.

The top
-------

The top's worst setup paths are those that the port budgets bind: the load
port's inputs (400 ps outside) and ``out_ready`` into the output stream's
clock gate (356 ps outside). Flat timing on sign-off's extraction
(``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Section
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - stall replicas to the tiles' clock-gate enables
     - +201.8
     - +259.1
     - +502.8
     - +122.0
   * - broadcast to the tiles' input registers
     - +353.8
     - +129.8
     - +589.4
     - +51.6
   * - weight path, SRAM to the tiles' weight registers
     - +185.1
     - +15.5
     - +425.9
     - +4.2
   * - SRAM inputs and reads
     - +132.5
     - +86.2
     - +410.6
     - +11.3
   * - core-clock spread, 28,675 registers and SRAM clock pins
     - 68.75 ps
     -
     - 43.13 ps
     -

The grid, the bumps and the supply pins are release 1.1's, which releases
1.2 and 1.3 kept: ``make check-grid`` finds the supply pins and all 124,748
special-wiring segments of M1 to M9 at the top, and the 11,679 of M1 to M6 in
the tile, equal to release 1.1's layouts. Sign-off's frozen check names pin
shapes; whether its ``pins`` item covers the supply pins' M9 straps is not
stated, so the project compares them itself (and a strap moved by one track
fails as it must). The spare clusters are centred where release 1.2's
placement put them: 288 of the 292 spares and ties take release 1.2's
lattice places before legalization, and four of the host cluster's stand one
lattice step away, since the centre is given to 0.1 µm.

Cells by origin
---------------

``make count-cells`` on run 50 (``runs/cells_grade_1200.rst``, with the power
of run 51 by group) beside release 1.2's recorded count
(``runs/cells_release_1.2.rst``; release 1.3 has the same cells):

.. list-table::
   :header-rows: 1

   * - Origin
     - Release 1.2
     - Grade
     - Change
   * - synthesized registers and clock gates
     - 6,620
     - 6,620
     - 0
   * - other synthesized logic
     - 11,766
     - 11,966
     - +1.7%
   * - logic rebuilt by repair
     - 719
     - 777
     - +8.1%
   * - clock tree and SRAM clock taps
     - 629
     - 636
     - +1.1%
   * - hold cells
     - 1,680
     - 2,171
     - +29.2%
   * - repair buffers
     - 10,133
     - 9,884
     - −2.5%
   * - spares and their tie cells
     - 292
     - 292
     - 0
   * - the top's own cells
     - 31,839
     - 32,346
     - +1.6%

Only the hold cells grow by more than 10%. 446 of them end at the weight
spine registers (103 in release 1.2) and 298 at the link's first stage (232).
At FF the grade's tree reaches the weight read registers in the SRAM band at
a median of 232.1 ps and the spine registers at 239.0 ps, so the read
registers launch 7 ps ahead of the spine registers that take their words,
where release 1.2 launched them 7 ps behind (258.4 against 251.3 ps). The
shorter tree of the grade (its registers arrive 10 to 26 ps earlier at FF)
also moves the load port's entry registers, which now need 914 delay cells
where release 1.2 needed 1,072. The hold cells take 0.38 mW.

The bench at other clock ratios
------------------------------

At 833.33 ps the fabric clock is 2.000006 core periods, so the crossing runs
walk through almost no phases. ``make crossing-ratios`` runs the locked bench,
unchanged, at ``+period_ns=0.88889`` (15/8) and ``0.78431`` (17/8), on the
sources and on the synthesized netlists of both levels (the tile's netlist
under the top's, without delays): all 32 runs pass, as do the 16 at the
grade's own period. ``make test-crossing-ratios`` edits one source, or the
top's netlist in the same place, and runs the self-test run (``test=inject``,
seed 8), which must fail at each ratio named. An X marks a run that fails, in
the order normal, workload, stall, fault, loads, resets, link, inject:

.. list-table::
   :header-rows: 1

   * - Mutant, in the sources and in the netlist alike
     - 833.33 ps
     - 888.89 ps
     - 784.31 ps
   * - start acknowledge fed to the fabric's synchronizer as the one-cycle
       accept
     - ``XX..X..X``
     - ``.X.XXX.X``
     - ``XXX.XX.X``
   * - status crossing slowed by two fabric and five core stages
     - ``........``
     - ``.......X``
     - ``.......X``
   * - status acknowledge fed as the fabric copy's one-cycle gate enable
     - ``........``
     - ``........``
     - ``X....X.X``

The slowed status crossing passes at the grade's own period and fails at
both ratios, with the self-test run's seeds 1 to 16 alike, which is the cover
that the two ratios restore. Two other mutants pass at all three periods and
stay listed in the verification record: the status acknowledge's
synchronizer lengthened to seven flops, which breaks the specification's
12 fabric cycles of status latency, and the start acceptance without its
``core_handshake_rst_n`` term.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 46)
     - Grade (runs 49 to 51)
     - Target of the grade
   * - core period at SS
     - 888.89 ps
     - 833.33 ps
     - 833.33 ps
   * - setup at SS, tile and top
     - +39.0, +102.3 ps
     - +34.4, +41.9 ps
     - met
   * - hold at FF, tile and top
     - +11.2, +9.3 ps
     - +10.3, +4.2 ps
     - met
   * - core-clock spread at SS and FF
     - 72.25, 47.44 ps
     - 68.75, 43.13 ps
     - within 100 ps
   * - SLVT, tile and top
     - 10.1%, 10.6%
     - 8.0%, 10.1%
     - at most 25%
   * - drop in the tile, VDD and VSS
     - 0.27%, 0.31%
     - 0.26%, 0.28%
     - within 0.5%
   * - drop at the top, VDD and VSS
     - 1.12%, 1.23%
     - 1.19%, 1.27%
     - within 1.5%
   * - power at TT under the workload, tile and top
     - 7.62, 134.55 mW
     - 8.49, 146.16 mW
     - at most 8.53, 150.7 mW
   * - energy per core cycle, tile and top
     - 6.77, 119.6 pJ
     - 7.08, 121.8 pJ
     - at most 7.11, 125.6 pJ
   * - tile cell area
     - 2,330.6 µm² (61.7%)
     - 2,390.8 µm² (63.3%), +2.6%
     - within 5% (2,447.1 µm²)
   * - the top's own cells
     - 31,839
     - 32,346
     - each group over 10% explained

The tile's energy per cycle is 4.5% above release 1.3's, close to its 5%
bound: synthesis at the faster clock adds 5.9% cells, and the kept pins add
wire. The top's is 1.8% above. By group, per core cycle: the eight tiles
56.60 pJ against 54.19 pJ (+4.5%), the SRAMs at their stated powers 49.93 pJ
against 50.02 pJ, and the top's own cells 15.27 pJ against 15.40 pJ (18.33
against 17.32 mW).

Open points
-----------

- The top's hold margin at FF is 4.2 ps on sign-off's extraction, the last
  hold repair's aim, where release 1.3 had 9.3 ps.
- The tile's power is 8.49 mW against its bound of 8.53 mW.
- The 20% tile-port share leaves 16.7 ps outside a tile input at 833.33 ps,
  and the stall path's top part (247 ps in release 1.3) exceeds its 167 ps
  share; both are judged by the flat timing, which the stall path meets by
  201.8 ps at SS.

The layout pictures are ``doc/figures/mxu_1200_layout.png`` and
``doc/figures/mxu_tile_1200_layout.png`` (``make pictures`` on runs 49 and
50).
