Sign-off of both levels
=======================

``make signoff`` rebuilt both levels from the sources of commit 6486b29 and
ran ``signoff run`` on the tile and then on the top, each with ``--record``,
which wrote ``runs/signoff.csv``. Both levels pass every check that applies.
This is run 15 of the run table.

Tile::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  equiv        5 of 5 items passed, 42 s
   PASS  parasitics   3 of 3 items passed, 44 s
   PASS  electrical   13 of 13 items passed, 46 s
   PASS  slack        30 of 30 items passed, 46 s
   PASS  corners      11 of 11 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 64 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  routing      6 of 6 items passed, 88 s
   PASS  clocks       10 of 10 items passed, 162 s
   PASS  exceptions   3 of 3 items passed, 162 s
   PASS  constrained  19 of 19 items passed, 162 s
   PASS  sdc          20 of 20 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  bench        10 of 10 items passed, 183 s
   PASS  rtl          6 of 6 items passed, 275 s
   PASS  gatesim      14 of 14 items passed, 356 s
   PASS  drc          3 of 3 items passed, 373 s
   PASS  mutants      2 of 2 items passed, 385 s
   PASS  power        3 of 3 items passed, 392 s
   PASS  ir           2 of 2 items passed, 409 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 29 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   13 of 13 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  crossings    7 of 7 items passed, 154 s
   PASS  corners      11 of 11 items passed, 154 s
   PASS  routing      6 of 6 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 280 s
   PASS  bench        11 of 11 items passed, 330 s
   PASS  macros       19 of 19 items passed, 438 s
   PASS  exceptions   3 of 3 items passed, 442 s
   PASS  clocks       16 of 16 items passed, 442 s
   PASS  constrained  19 of 19 items passed, 442 s
   PASS  sdc          21 of 21 items passed, 443 s
   PASS  gatesim      14 of 14 items passed, 454 s
   PASS  power        4 of 4 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 482 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 1060 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack, worst mode and corner
     - +39.1 ps
     - +50.7 ps
   * - hold slack, worst mode and corner
     - +8.7 ps
     - +5.9 ps
   * - static drop, worst rail
     - 0.27%
     - 1.44% (VDD), 1.38% (VSS)
   * - clock-pin slew at TT, clock skew, port skew
     - 29 ps, 12 ps, 7 ps
     - 37 ps, 41 ps, 22 ps
   * - power under the workload at TT
     - 7.65 mW
     - 135.4 mW, of which 117.4 mW in the tiles and SRAMs
   * - cells
     - 12,782
     - 18,722 of its own, 120,978 at all levels
   * - DRC violations, router violations
     - 0, 0
     - 0, 0

The top's drop is highest at ``clock_sram17985`` (110.6, 312.4) on VDD and at
``u_wsum`` on VSS. Every figure that rests on the SRAMs is an estimate, since
their views are typical only and they have no layout. The first whole run of
the tile, before the RTL's internal assertions were removed, failed
``gatesim`` (see ``verification``), and the first of the top failed
``structure`` (the unused AHB-Lite inputs, now listed with their reason),
``crossings`` (the top's crossings, now listed) and ``levels`` (the tile's
failure).
