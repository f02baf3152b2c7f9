Port buffers lost to timing repair
==================================

The first routed top met setup (+36.3 ps) and hold (+3.2 ps) at every corner,
and sign-off's electrical check failed on three inputs::

   fail port_buffers: 3 ports meet logic with no buffer or pad between: ahb_haddr[4], ahb_hwdata[0], ahb_hwdata[10]

Cause
-----

``buffer_ports`` gave every port its buffer in the placement step, but the
setup repair that follows it in the same step rebuilt cones of logic and
connected gates to the port nets again. In the placed netlist
``ahb_haddr[4]`` already drove both its buffer and the gate ``_23241_``
(``OR2x2``).

Fix
---

Right after ``buffer_ports`` and ``repair_design``, every port net whose only
cell is a buffer is marked do-not-touch. Repairs can still size the buffer
and put hold cells behind it, but nothing else joins the port net.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports without a buffer
     - Top setup (ps)
     - Top hold (ps)
   * - before
     - 3
     - +36.3
     - +3.2
   * - port nets kept
     - 0
     - +31.9
     - +5.8

Sign-off after the fix (``--only slack,electrical,clocks``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.88889 setup_slack_ns=0.031911 hold_slack_ns=0.005762

The placement, routing, grid, power, drop, DRC and LVS checks of the top were
not run with this database.
