Repeaters in the channel between tile columns 2 and 3
=====================================================

With the tile's rebuilt views the top placed differently, and its global
route failed::

   [WARNING GRT-1285] 510 nets must cross the edge of the area from (155.6, 130.0) to (162.4, 218.3) um, but at these
   settings the router counts 502 tracks across it, so the route can't finish. Macros there: u_tile_2, u_tile_3.
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The area is the 6 µm channel between the north tiles of columns 2 and 3,
below ``u_wbuf_2``'s read registers. After the repair that follows the clock
tree it held 507 repeaters (``rebuffer*``), against 267 in the run before, and
most of them drove one another in chains. The setup repair had cut the long
nets between the SRAM band and the spine, which run about 100 to 200 µm over
the north tiles, because placement estimates every signal wire with the
platform's average of all layers (32 Ω/µm). Those nets are routed on M5 to M7
(12 to 19 Ω/µm), and the channels are the only rows on their way. The same
run had also freed the kit's hold delay cells (``HB*``) for hold repair,
which does not bear on this cause. With them the tile's hold cells fell from
824 to 731, and in run 8 the top's from 9,114 to 6,951.

First fix
---------

At the top the signal wires are estimated as M4 and M5 (20 and 19 Ω/µm) in
every step that times a placement. The tile keeps the platform's average,
which its routed timing follows. The delay cells stay free for hold repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Repeaters in the channel
     - Global route
     - M7 demand (tracks)
     - Top setup (ps)
     - Top hold (ps)
   * - average estimate (run 5)
     - 267
     - 43 gcell edges one track over the reserve
     - 87,960
     - +31.9
     - +5.8
   * - average estimate, delay cells free (run 6)
     - 507
     - failed, GRT-0116
     -
     -
     -
   * - M4 and M5 estimate, delay cells free (run 8)
     - 41
     - 12 gcell edges one track over the reserve
     - 122,971
     - +54.4
     - +6.6

In run 8 no gcell edge is over its tracks (``GRT-9010 ... all have free
tracks``), and the 12 edges that use one track of the 25% reserve lie in two
columns of gcells in the spine, just above the pin edges of tiles 5 and 6, on
M4. Detailed routing ended with no violation. Repeaters are counted after the
repair that follows the clock tree.

Second fix
----------

The first fix did not hold. With the denser grid of the drop record the top
placed differently again, and the channel held 245 repeaters after the repair
that follows the tree (run 9, ``GRT-1286 ... 434 nets must cross its edge``,
then ``GRT-0116``). Setup repair by sizing alone after the tree
(``-skip_buffering``) did not help either (run 10): the placement step had
already put 238 repeaters there, the repair still moved 802 buffers, and 543
nets had to cross. Placement legalizes the buffers of any net that runs over
the tiles into the nearest rows, and the channels are the only rows there.

The channels between the tile columns now keep no rows, so they are plain
channels with the grid alone, and the repeaters of the long buses go to the
spine and the band. The buffer rows that the plan gives the channels are not
used. Run 11 routed globally with 15 gcell edges one track over the reserve
(54 after the incremental repair, all with free tracks), and detailed routing
ended with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel rows
     - Repeaters in channel 2/3
     - Global route
     - Top setup, flow (ps)
   * - 9
     - yes
     - 245
     - failed, 434 nets across 502 tracks
     -
   * - 10 (sizing alone after the tree)
     - yes
     - 401
     - failed, 543 nets across 502 tracks
     -
   * - 11
     - none
     - 0
     - 15 (54) gcell edges over the reserve
     - +39.4
