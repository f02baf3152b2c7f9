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
budget is 20% of the period, 178 ps. The tile keeps 888.89 - 178 - 27 = 684 ps
from its pin to its input register. For ``stall``, which drives the enables of
the tile's clock gates through a buffer tree and no register, the tree has
about 627 ps once the clock gate's setup time (57 ps) is taken off.

Outside an output, the top spends the wire from the tile's pin to its receive
register beside it and that register's setup time, about 60 ps, and the same
clock spread. The budget is again 20% (178 ps), and the tile keeps 684 ps from
its register's clock to its pin.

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
     - 178 ps (20%)
     - 3000 ps (30%)
     - 684 ps to the input register
   * - ``stall``
     - in
     - 178 ps (20%)
     - 3000 ps (30%)
     - 627 ps to the clock gates' enables
   * - ``drn_*``
     - out
     - 178 ps (20%)
     - 3000 ps (30%)
     - 684 ps from the output register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 267 ps (30%)
     - 3000 ps (30%)
     -

The minimum delay of every port is 0, so each port keeps its hold check
against the registers on the other side.
