Flat timing of both levels
==========================

``make flat-timing`` times the routed top with every tile as its routed
netlist and parasitics (``read_spef -path`` for each of the eight instances),
at SS and at FF, each in a session of its own. It reports four groups of
paths and the spread of the core clock over every register of both levels
and the SRAMs' clock pins,
and fails when a stage finds no path, when a slack is negative, or when the
spread exceeds the specification's 100 ps of skew. The report that goes to
chip integration is written beside the log (``flat_timing.SS.rpt`` and
``flat_timing.FF.rpt``). It holds the summary and, for each stage and check,
the three worst endpoints in full with their clock paths.

The stall paths run through each tile's ``stall`` pin, from the replicas in
the top to the tiles' clock-gate enables. The broadcast paths run through
each tile's ``bc_`` pins, from the tile-port registers to the tiles' input
registers. The weight paths are timed in the four stages of the weight
pipeline. They start at the weight SRAMs (found by their macro,
``fakeram_256x128``) and pass the read registers in the SRAM band
(``u_weight_path.weight_read_word``), the column registers in the spine
(``u_weight_path.weight_spine``) and the tile-port registers
(``u_tile_port_N.wt_data``), which launch ``wt_data`` into each tile's
weight register on the step clock. The first three stages end at the
registers' data pins, because the scan chains also join these registers.
The SRAM paths run from every register into the SRAMs' inputs, which the
clock tree clocks ahead of their launching registers, and from the
activation and weight-sum SRAMs to the registers that take their words.

Results
-------

These are the figures of the release run (run 23): ``make signoff`` on a
clean checkout of commit 4440d4d, which runs ``make flat-timing`` and
``make test-flat-timing`` on the final layouts of both levels. Path counts are
endpoints, each with its worst path. The rehearsal build of run 22 gave the
same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - stall
     - 320
     - +183.19
     - +293.64
     - +529.12
     - +139.99
   * - broadcast
     - 288
     - +383.96
     - +117.76
     - +630.50
     - +50.42
   * - weight SRAMs to read registers
     - 512
     - +201.21
     - +105.02
     - +419.40
     - +142.29
   * - read registers to column registers
     - 512
     - +462.71
     - +45.32
     - +664.07
     - +15.70
   * - column registers to tile-port registers
     - 512
     - +384.08
     - +63.26
     - +630.31
     - +29.00
   * - tile-port registers into the tiles
     - 512
     - +217.20
     - +120.08
     - +545.36
     - +48.14
   * - registers to the SRAMs' inputs
     - 890
     - +146.79
     - +101.79
     - +441.05
     - +17.30
   * - activation and weight-sum SRAM reads
     - 288
     - +396.01
     - +100.59
     - +498.40
     - +148.75

The core clock reaches the 28,635 registers and SRAM clock pins of both
levels between 405.43 and 496.88 ps at SS (spread 91.45 ps) and between
248.37 and 296.36 ps at FF (spread 47.99 ps). The earliest is the clock pin
of ``u_wbuf_3``, which the clock tree puts ahead of its launching registers,
and the latest an address copy of the activation SRAMs
(``u_abuf_port_3.addr_previous[7]``). In run 15, with the SRAMs after their
launching registers, the spread was 59.21 ps at SS and 46.04 ps at FF.

The thinnest hold margins are those of the read registers to the column
registers at FF (15.70 ps) and of the SRAM inputs at FF (17.30 ps)::

   section weight hold: 2048 paths, worst slack 15.70 ps
     read registers to the column registers in the spine: 512 paths, worst slack 15.70 ps
   section sram hold: 1178 paths, worst slack 17.30 ps
     registers to the SRAMs' inputs: 890 paths, worst slack 17.30 ps

Bad inputs
----------

Each bad set of constraints of ``make test-flat-timing`` must fail the
section that it breaks and no other, so the rule matches the whole list of
failures at SS. Figures of run 23:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Change
     - Failures at SS
   * - ``flat_timing_stall_cut.sdc``
     - false path through the tiles' ``stall`` pins
     - stall setup: no path; stall hold: no path
   * - ``flat_timing_broadcast_late.sdc``
     - 50 ps through the tiles' ``bc_act`` pins
     - broadcast setup: slack -389.49 ps
   * - ``flat_timing_weight_slow_read.sdc``
     - 100 ps from the weight SRAMs, under their clock-to-output
     - weight setup: slack -587.68 ps
   * - ``flat_timing_skew_spread.sdc``
     - clock cells of ``u_tile_5`` 1.6 times as slow
     - skew: core_clk spread 171.22 ps over 100 ps
   * - ``flat_timing_sram_hold.sdc``
     - paths into the SRAMs' inputs held to 300 ps at least
     - sram hold: slack -198.21 ps

The skew case used a derate of 2.0 at first. It then also failed broadcast
and weight hold on the paths into ``u_tile_5``, which the whole-list match
rejects, so it now uses 1.6.

Not checked
-----------

The SRAMs are timed by their typical view with a 10% derate on their delays,
so every path that touches an SRAM is an estimate. The parasitics are those
of the flow's extraction, not sign-off's. The bad inputs run at SS only.
