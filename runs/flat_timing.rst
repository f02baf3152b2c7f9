Flat timing of both levels
==========================

``make flat-timing`` times the routed top with every tile as its routed
netlist and parasitics (``read_spef -path`` for each of the eight instances),
at SS and at FF, each in a session of its own. It reports the stall paths
(through each tile's ``stall`` pin, from the replicas in the top to the
tiles' clock-gate enables) and the broadcast paths (through each tile's
``bc_`` pins, from the tile-port registers to the tiles' input registers),
and the spread of the core clock over every register of both levels. It
fails when a section finds no path, when a slack is negative, or when the
spread exceeds the specification's 100 ps of skew.

Results of run 14:

.. list-table::
   :header-rows: 1

   * - Section
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - stall (320 paths)
     - +129.2
     - +280.0
     - +506.7
     - +136.2
   * - broadcast (288 paths)
     - +406.9
     - +134.7
     - +640.4
     - +54.5

The core clock reaches the 28,635 registers and SRAM clock pins of both
levels between 409.1 and 468.3 ps at SS (spread 59.2 ps) and between 241.5
and 287.5 ps at FF (spread 46.0 ps). Runs 5, 8, 11, 12 and 13 gave 73.9,
75.0, 74.6, 86.5 and 95.4 ps at SS (see the SRAM clock record). In run 8 the worst stall
path ran from ``u_out.stall_tile[3]`` to
``u_tile_3/g_channel[0].u_channel.u_shadow_gate``, with +137.3 ps at SS.

Both bad inputs of ``make test-flat-timing`` fail as they must: with the
stall pins cut by a false path (``stall setup: no path; stall hold: no
path``), and with the broadcast held to 50 ps (``broadcast setup: slack
-347.77 ps``).

The SRAMs are timed by their typical view with a 10% derate, so paths that
touch them are estimates. The parasitics are those of the flow's extraction,
not sign-off's.
