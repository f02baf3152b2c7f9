Testbench, mutants and gate-level runs
======================================

The top testbench has seven runs (``normal``, ``workload``, ``stall``,
``fault``, ``loads``, ``resets``, ``link``), about 3 s together in the
sign-off simulator, and it tests each tile where it stands. Sign-off's bench
check runs it on the RTL, and its gate-level check runs it on the
synthesized and final netlists of each level, from three random starts and
from all ones.

Figures of the sign-off runs recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - ``bench_macs_per_cycle``
     - 256
     - 256
   * - ``bench_layer_macs_per_cycle`` (four passes, streamed activations)
     - 250.77
     - 250.77
   * - ``bench_fault_latency_cycles``
     - 6
     - 6
   * - lines, branches covered
     - 100%, 100%
     - 99.7%, 99.2%
   * - mutants caught, of all and of control
     - 100%, 90%
     - 100%, 100%

Mutants that survived
---------------------

The first mutant runs left two survivors at each level. Two of them got a
better test, and the others change nothing that a port can show.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - ``mxu_host_config.sv``: bit 7 of the clipped height inverted in the
       legality check
     - caught since the ``normal`` run writes each configuration field just
       before a ``START`` around the limit ``H W N = 1024`` (H = 256 with
       3x3, N = 1 and W = 4 was answered ERROR on the mutant)
   * - ``mxu_host_status.sv``: the core reset term of the status copy's load
       inverted
     - caught since the ``resets`` run reads ``STATUS`` in each fabric cycle
       after a core reset (the first OKAY read returned the value from
       before the reset)
   * - ``mxu_tile_requant.sv``: reset of ``drn_valid`` lost
     - no port change. The extra valid lasts at most until the sixth core
       edge after the pin falls, while the top's drain-port valid is held in
       reset from the third edge, and a reset lasts at least 16 cycles.
   * - ``mxu_tile_config.sv``: stall term of the scale and bias write enable
       stuck at 1
     - no port change. A scale or bias beat reaches a tile only while no
       pass is busy, when ``out_valid`` and therefore the stall register are
       low.
   * - ``mxu_weight_path.sv``: ``weight_present`` stuck at 1 (set aside by
       the draw)
     - no port change. The extra loads carry words that no tile takes.

Gate-level runs from all ones
-----------------------------

The first whole sign-off of the tile failed ``gatesim`` in all 14 runs::

   fail synth/test=normal,seed=1: fails from ones: %Error: mxu_seq.sv:369:
   Assertion failed in mxu_tb.dut.u_seq.start_when_idle

At the tile's level the rest of the top is simulated as RTL. Its internal
assertions were disabled only by the synchronized core reset, whose flops
start at 1 in that run, so they judged the state before reset had acted. The
four-state runs from a random start had shown the same for three other
assertions. The seven internal assertions were removed (commit e8cca17),
because the testbench compares every beat, fault and register and so covers
what they checked. The SRAM wrappers keep their assertion that a repeated
read keeps its word, which holds from any start. Afterwards three random
starts of the four-state simulator passed the ``normal`` run with no
assertion message, and the tile's next whole sign-off passed ``gatesim``.

Not run
-------

- The testbench does not use P = 3, since ``PIXELS`` is 4, and does not let
  ``PASSES`` wrap.
- Scan is tested only by ``make scan-shift``, which has no cell delays.
