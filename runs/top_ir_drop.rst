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
