Tile port budgets
=================

The tile is hardened on its own, so its constraints give each port the share
of the core period that the top uses outside the tile. Every tile input except
``stall`` and the clock is registered at the tile's edge, every tile output is
driven by a tile register, and the top drives and receives every tile port
from a register placed at the tile's pins in the spine. Each port path is
therefore register to register across the tile's edge, and most of the period
lies inside the tile.

Outside an input, the top spends the clock-to-output time of its port register
at the slow corner (80 to 100 ps for a scan flop at a moderate load, 5% derate
included), one buffer and up to 15 um of spine wire (about 25 ps), and the
spread between the clock arrival at its register and the mean arrival in the
tile (held to 30 ps by the port skew limit). That is about 150 ps, and the
budget is 20% of the period, 166.7 ps at the 1.2 GHz grade's 833.33 ps (178 ps
at 1.125 GHz), which leaves 16.7 ps of margin. The tile keeps
833.33 - 166.7 - 27 = 640 ps from its pin to its input register. For
``stall``, which drives the enables of the tile's clock gates through a buffer
tree and no register, the tree has 583 ps once the clock gate's setup time
(57 ps) is taken off, and about 500 ps after the clock gates' earlier clock
(about 50 ps) and the 5% derate.

Outside an output, the top spends the wire from the tile's pin to its receive
register beside it and that register's setup time, about 60 ps, and the same
clock spread. The budget is again 20% (166.7 ps), and the tile keeps 640 ps
from its register's clock to its pin.

The scan ports take 30% of the period in both modes, as the top's do, and in
the scan shift mode every port takes 30% of the 10 ns period. Every input is
driven by a ``BUFx2_ASAP7_75t_R``, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Functional mode
     - Shift mode
     - Inside the tile (functional)
   * - ``core_rst_n``, ``bc_*``, ``wt_data``, ``cfg_*``
     - in
     - 166.7 ps (20%)
     - 3000 ps (30%)
     - 640 ps to the input register
   * - ``stall``
     - in
     - 166.7 ps (20%)
     - 3000 ps (30%)
     - 583 ps to the clock gates' enables
   * - ``drn_*``
     - out
     - 166.7 ps (20%)
     - 3000 ps (30%)
     - 640 ps from the output register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 250 ps (30%)
     - 3000 ps (30%)
     -

The minimum delay of every port is 0, so each port keeps its hold check
against the registers on the other side.
