Static drop at the north edge of the SRAM band
==============================================

With the bump array of 16 µm pads, 43.2 µm apart for each rail and fed at
three points along the M9 strap under each pad, and the tile drawing the
7.65 mW that its own sign-off run measured under the workload, the top's drop
check failed (run 8)::

   fail drop/VDD: 2.3017 % (at most 1.5), 16.1 mV at u_wsum.u_macro (107.698, 288.768)
   fail drop/VSS: 2.6134 % (at most 1.5), 18.3 mV at u_wsum.u_macro (107.698, 288.384)

The top drew 134.8 mW at TT, of which 117 mW in the tiles and SRAMs.

Cause
-----

Over the die the drop stayed under 1.2%, and only the centre of the SRAM band
(x 80 to 140 µm, y 240 µm to the north edge) read 1.6 to 2.3%. The weight-sum
SRAM drew 4.7 mW (Liberty and the specification's estimate) through its M4
rails, which reached the grid only where the core's 0.12 µm M5 straps crossed
it, two for each net over its 8.36 µm. The largest current of the whole VDD
grid, 6.5 mA, ran in one M8 strap segment there, and M8 and M9, at 0.4 Ω a
square in sign-off, had one 1.6 µm strap of each net every 21.6 µm.

Fix
---

The SRAMs' macro grid got M5 straps of its own, 0.216 µm wide, one pair every
2.16 µm, joined to the macro's M4 rails and to the M6 straps, and the M8 and
M9 straps of each net now stand every 10.8 µm. The bumps lie where they did,
on straps that both grids share.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Worst place
   * - 8
     - 2.30% (16.1 mV)
     - 2.61% (18.3 mV)
     - ``u_wsum``
   * - 11
     - 1.49% (10.4 mV)
     - 1.37% (9.6 mV)
     - ``clock_sram18106`` (100.3, 309.2) for VDD, ``u_wsum`` for VSS

With 0.1 mV to spare, the next top netlist (run 12) failed again::

   fail drop/VDD: 1.5049 % (at most 1.5), 10.5 mV at clock_sram17982 (99.819, 309.15)

The array then had its VDD rows from 15.1 to 274.3 µm and its VSS rows from
33.5 to 292.7 µm, so the last VDD row lay 40 µm below the north edge, along
which the band's centre draws the most. With the finer M8 and M9 grid the
bumps can stand on any 10.8 µm strap, and the array is now centred on the
die: VDD rows from 25.9 to 285.1 µm and VSS rows from 47.5 to 306.7 µm, at
the same pitch and with the same pads.

.. list-table::
   :header-rows: 1

   * - Run
     - Bump rows
     - VDD drop
     - VSS drop
   * - 12
     - as before
     - 1.50% (10.5 mV), fail
     - not read
   * - 14
     - centred on the die
     - 1.44% (10.1 mV)
     - 1.38% (9.7 mV)

The worst VDD point is now ``clock_sram17985`` at (110.6, 312.4), in the
rows above the SRAM band, which reach the grid only through short M5 pieces
above the SRAMs' halo. The margin is 0.4 mV, so the band's power is the first
thing to watch as the top RTL changes. The SRAM and tile powers are
estimates (typical views and the specification's macro figures), and glitch
power is left out. The tile's own drop is 0.27% of its 0.5%.

Margin for the estimates
------------------------

The top is to hold 1.3% on each rail, so that a 10% growth of the SRAM or
tile estimates still passes its 1.5%. The maps of run 15 (the sign-off of
the layouts of 6486b29) are ``doc/figures/mxu_drop_VDD_before.png`` and
``mxu_drop_VSS_before.png``, drawn by ``make drop-maps`` (``flow/drop_map.py``).

.. image:: ../doc/figures/mxu_drop_VSS_before.png
   :width: 45%

The SRAMs' clock chains of the hold fix (``runs/top_hold_cells.rst``) first
made it worse. Sign-off's drop check on the first layouts with them read::

   fail drop/VSS: 1.7393 % (at most 1.5), 12.2 mV at clkbuf_leaf_24_core_clk (92.826, 312.12)
   fail drop/VSS: 1.6479 % (at most 1.5), 11.5 mV at clkbuf_leaf_24_core_clk (92.826, 312.12)

Cause
-----

Every worst point was one strong clock buffer, two or three times the drop
of the cells around it: a leaf buffer of the tree, or the first buffers of
the SRAMs' clock chains beside it. They sit in the SRAM band, in the rows
above the SRAMs or in the first sites beside an SRAM's halo, where the core's
M5 straps, 5.4 µm apart and cut at the halo, leave up to 4 µm of 18 nm M1
and M2 rail between a cell and the nearest strap of its net. In the rows above
the SRAMs each net had two M5 pieces over a 16.7 µm SRAM. The band as a whole
was at 0.5% (median) and 0.8% (95th percentile).

Fix
---

The first try widened the M8 and M9 straps from 1.6 to 2 µm (the widest that
pdngen builds on these layers), with their centres 0.2 µm west and the
bumps' feed points still on them. It brought the band's median to 0.40% and its 95th percentile to
0.62%, but the worst point moved to another leaf buffer beside a halo
(run 19)::

   fail drop/VDD: 1.5501 % (at most 1.5), 10.9 mV at clkbuf_leaf_14_core_clk (156.006, 291.33)
   fail drop/VSS: 1.7096 % (at most 1.5), 12 mV at clkbuf_leaf_14_core_clk (156.006, 291.06)

The core's M5 straps now stand every 2.7 µm as well, so that no cell lies
more than 1.35 µm of rail from a strap of its net. At that pitch the router
left 175 violations where the straps ended at the tiles' edges, among the
wires into the tiles' pins, so the core grid now stops 2 µm short of each
tile, as the rows do. M6 at half pitch as well was tried and left out, since
it raised global-route congestion and the hold cells to 5,405 (run 21).

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD drop
     - VSS drop
   * - 15
     - M5 every 5.4 µm, M8 and M9 1.6 µm, without the SRAM clock chains
     - 1.44%
     - 1.38%
   * - 17
     - as 15, with the SRAM clock chains
     - 1.47%
     - 1.74%, fail
   * - 19
     - M8 and M9 2 µm
     - 1.55%, fail
     - 1.71%, fail
   * - 20
     - M8 and M9 2 µm, M5 every 2.7 µm, clear of the tiles
     - 1.23%
     - 1.18%
   * - 22
     - as 20, the rehearsal of the sign-off build
     - 1.23%
     - 1.18%

The maps after the change are ``doc/figures/mxu_drop_VDD_after.png`` and
``mxu_drop_VSS_after.png``. The worst points are still clock buffers in the
band, now at about 1.2%.
