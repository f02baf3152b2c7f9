Load port at the start of a core reset
======================================

The load port of the wide-memory derivative, as released with the area
recovery (commit 61a2ee6), accepted a beat at the first ``core_clk`` edge that
a core reset holds and then lost it. ``ld_ready`` came from a register that
only the synchronized core reset clears, and that reset reaches the register
at the first held edge itself, so the register was still high when that edge
sampled the handshake. The same edge loaded the beat into a buffer entry and
cleared the entries' valid bits. A lost scale and bias beat left its channel
with the old values, and a lost activation word gave wrong outputs that the
checker cannot see, since the predicted sum reads the same stored word. The
AHB-Lite slave, the only other port that accepts transfers, decides its
ERROR response from the synchronized reset in the address phase and does not
have the fault. The fabric link has no ready, and the beats that a fabric
reset drops are stated in the specification. ``out_valid`` and ``fault`` also fall at the first held edge,
but what they offer there is a complete beat or pulse, which the
specification now states.

Every run of the bench passed on the faulty sources. Its loader counted a
beat taken at the first held edge as accepted, and its check that the
outputs are low in reset began one or two edges later.

Repair
------

``ld_ready`` is now the ready register masked by the synchronized core
reset, which is itself a register (``rtl/mxu_load.sv``), so no beat is
accepted at any held edge and the loader offers it again once ``ld_ready``
rises, still at the third ``core_clk`` edge after ``core_rst_n`` rises. The
acceptance and the entries' clock gates follow ``ld_ready``, so nothing else
changes. The tile does not change.

Bench
-----

The bench checks at every ``core_clk`` edge that the reset holds, the first
included, that no load beat is accepted and ``ld_ready`` is low, that
``ld_ready`` is low at the edge after the last held one and high at the
next. The held edges are counted from the pin's edges, and an edge within
20 ps of a pin edge is judged neither held nor free, as in the ``crossings``
run. A new run, ``load_resets`` (``+test=load_resets +seed=11``), holds
``ld_valid`` high in every cycle through 40 core resets, with the fall at
eight phases of the core period and five rotations of the beats, so that
each target (activation, weight, weight sum, scale and bias, bias sum) is
offered at the first held edge at every phase. After each reset the loader
goes on with the beat that was not accepted, and a pass is run and judged
as the bench judges every pass, so a lost beat is seen.

.. list-table:: The bench on the sources at three core periods (``make crossing-ratios-rtl``)
   :header-rows: 1

   * - Sources
     - Result
   * - as released (61a2ee6)
     - every run fails, first on ``ld_ready`` unknown at the first held edge
       after power-up, then on a beat accepted at the first held edge
       (``load_resets``: 40 of 40 falls took the beat offered there, 8 of
       each target)
   * - repaired
     - every run passes; ``load_resets`` reports a beat offered at the first
       held edge in 40 falls and accepted there in none

The hand mutant ``load_ready_unmasked`` (``tests/cases/``) puts the
unmasked register back, and ``make test-crossing-ratios`` requires the
``resets`` and ``load_resets`` runs to fail it with the held-edge check's
line at 833.33, 888.89 and 784.31 ps. It does at all three.

Status model at a coincident edge
---------------------------------

With the repair, the traffic after each reset of the ``crossings`` run
changed, and that run failed at 888.89 ps on the sources::

   BENCH FAIL 73737647 status: STATUS read at fabric edge 44242: PENDING still high 12 fabric edges
   after edge A+1 (11.4 fabric cycles), acceptance at 73716.092 ns

The START write ended at the ``fab_clk`` edge at 73714.315 ns, which is also
a ``core_clk`` edge. The specification lets the count from the write be one
higher there. If it is, the start cannot be accepted at the third edge,
since the beat accepted at 73716.093 ns is still in the load buffer, and
beats that keep arriving move the acceptance to 73719.649 ns, where the
design made it. The bench's status model took the earliest acceptance as
the latest and timed ``PENDING`` from it. Its latest acceptance now follows
the count one higher through the load buffer's rule. The same failure was
seen with the released sources on seeds 21, 27 and 28 at 833.33 ps and 30 at
888.89 ps of runs made once, so it is a fault of the model, not of either
version of the sources (review row T4).

.. list-table:: ``crossings`` at 888.89 and 784.31 ps on the repaired sources
   :header-rows: 1

   * - Runs
     - Before the model's change
     - After
   * - seed 9 (the project's run) at three periods
     - 15/8 fails
     - all pass
   * - seeds 21 to 40 at three periods (60 runs, once, not kept)
     - 4 fail (seeds 25, 27 at 888.89 ps; 30, 32 at 784.31 ps)
     - all pass

The figures of the status latency are unchanged at every period. Acceptances
that stay uncertain are counted in the run's summary line and their
``PENDING`` falls are not timed, as before.

Layout
------

The change adds one gate, but synthesis gives 18,973 cells instead of
18,899, and the global placement and every later step differ from run 64's.
The first layout (run 72) stopped at the step that reads the routed top with
its own extraction, on one end 0.46 ps short of hold at FF (the step's lines
are in ``tools/logs/routed_hold_run72.txt``). The end is a scan input of the weight bus, ``u_tile_port_3.wt_data[5]/SI``,
fed from ``u_weight_path.weight_spine[316]``. On the routes' estimate after
the recovery it had +18.7 ps, over the 12 ps margin, so no hold repair
touched it. On the routed wires the launching clock came 15 ps earlier, the
capturing clock 8 ps earlier and the data 10 ps earlier, a loss of 19.2 ps.
Of the 9,148 ends under 40 ps on the estimate, this one lost the most; the
next lost 16.0 ps and the rest 13 ps or less. Sign-off's extraction read
+2.07 ps there, under the 4 ps margin of the hold repair that follows on the
routed layout, which is the step meant to pad such ends. The routed step's
hold check came ahead of that repair, so the flow now judges hold in the
final step alone, after the repair; it still fails on any miss. Run 73 then
padded the end with one of two delay cells and reached the final layout.

.. list-table:: The top before and after the repair (run 64 the area recovery, run 73 the repaired load port)
   :header-rows: 1

   * - Figure
     - Run 64
     - Run 73
   * - own cells, their area
     - 27,762, 4,393.9 µm²
     - 26,802, 4,316.1 µm²
   * - repair buffers (timing, load, length), hold cells, rebuilt cells
     - 4,268, 2,577, 956 (7,801)
     - 3,851, 1,945, 1,001 (6,797)
   * - buffers that the recovery took out, put back
     - 4,600, 1,695
     - 4,682, 1,571
   * - weight buses, read outputs and read-to-spine
     - 852, 251
     - 740, 277
   * - setup at SS, hold at FF (sign-off)
     - +44.1 ps, +4.45 ps
     - +49.2 ps, +5.41 ps
   * - flow against sign-off, setup and hold
     - -5.38 ps, +3.23 ps
     - -2.08 ps, +1.99 ps
   * - core-clock spread at SS and FF (flat timing)
     - 72.96 ps, 62.26 ps
     - 73.94 ps, 59.80 ps
   * - own power, top power at TT
     - 16.48 mW, 131.03 mW
     - 15.79 mW, 130.51 mW
   * - drop, VDD and VSS
     - 1.10%, 1.17%
     - 1.06%, 1.21%
   * - SLVT share of own cells but spares
     - 11.0%
     - 11.8%
   * - gcell edges over the router's reserve after global routing and after
       the recovery; router violations
     - 16, 40; 0
     - 3, 1; 0

Run 73 is a new layout from the same flow and settings, so its figures are
another draw of the same method rather than a gain of the repair. The
worst hold at sign-off is +5.41 ps. Every project check and its bad inputs
passed on it in the working build, and sign-off gave ``SIGNOFF PASS`` for
``mxu_tile_1200`` and for ``mxu_wide_1200`` (with ``--record``, which wrote
the top's figures to ``runs/signoff.csv``). The tile was rebuilt from
release 1.3.1's commit (0e1811f) on the same machine and equals it byte for
byte, its GDS but for the writer's date fields. ``make signoff`` and ``make
handoff`` on a clean checkout of the release commit 040c89b rebuilt the same
top and tile and passed (run 74, the run record of releases).

Not run or left open
--------------------

- The routed step's hold check no longer stops the flow; an end that the
  repair after routing misses is still caught by the final step and by
  sign-off.
- The crossings run's status latency summary fails seeds 23, 33 and 38 at
  888.89 ps (12.3 to 12.8 fabric cycles on the pass-end fields), with either
  model, because no read falls at the deadline's edge and the figure is an
  upper bound. Those seeds are not in the run list; the reads there pass.
- A failed layout step leaves its database behind, so a later ``make`` in
  the same build goes on from it; ``make signoff`` starts from an empty
  folder and is not affected.
