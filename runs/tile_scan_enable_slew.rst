Scan enable tree at the slew limit
==================================

The first routed tile met setup and hold at every corner, but sign-off's
electrical check failed at the slow corner on 21 pins of the scan enable's
buffer tree::

   fail slew/func/SS: 21 pins over; worst rebuffer32/A 0.3582 ns (at most 0.32), rebuffer31/A 0.3582 ns (at most 0.32)
   fail slew/shift/SS: 21 pins over; worst rebuffer32/A 0.3582 ns (at most 0.32), rebuffer31/A 0.3582 ns (at most 0.32)

Cause
-----

The constraints hold ``scan_en`` by case analysis in both modes, so the
flow's timer sees a constant on the whole tree and gives its pins the slew of
an ideal net (10 ps at ``rebuffer32/A``, against 356 ps once the case
analysis was lifted on the same routed tile). The placement step built the
tree with ``repair_design -case_ports``, and the later setup repair, seeing
no slew there, shrank the inverter ``rebuffer13`` to ``INVx1`` while it still
drove nine ``INVx4``. Sign-off reads the slew of every net.

Fix
---

The repair after the tree and the repair at global routing lift the case
analysis on ``scan_en`` for their session, so that ``repair_design`` sees and
mends the tree. On the tile that closed the electrical check. On the top the
same change let the enable's paths be timed at the functional period, and the
setup repair spent 53,000 resizes on them before it stopped at −354 ps
(``The worst path runs from scan_en to u_predictor.bias[37]$_DFF_P_/SE``).
The enable's paths are therefore also cut in those sessions, as they are in
every mode that sign-off times, while its slews stay visible.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile slew at the scan enable (SS)
     - Tile electrical
     - Top setup after the tree
   * - before
     - 358 ps, 21 pins over
     - fail
     -
   * - enable free
     - within 320 ps
     - pass
     - −354 ps
   * - enable free, its paths cut
     - within 320 ps
     - pass
     - −0.5 ps before routing, met after global routing

The tile's sign-off then read (``--only slack,electrical,clocks``)::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.039528 hold_slack_ns=0.008589

Only slack, electrical and clocks were run here. The layout, DRC and LVS
checks of the tile were run once on the same flow (all passed, with 15,245
DRC markers in the ten rules that stock blocks break too).
