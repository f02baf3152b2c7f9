Hamal-MXU release 1.0
=====================

Release 1.0 of Hamal-MXU is commit 4440d4d. It is the INT8 convolution
engine of the *Hamal-MXU plan* at four pixels per tile, hardened in ASAP7 for
1.125 GHz at the slow corner: the tile ``mxu_tile``, placed eight times, and
the top ``mxu`` with its nine SRAMs. ``make signoff`` on a clean checkout of
that commit gives SIGNOFF PASS for both levels, and the project's own checks
pass (run 23, ``runs/release.rst``).

Contents
--------

The release holds the sources from which ``make`` rebuilds every result:

* the specification (*Hamal-MXU interface*), the plan, the review table and
  the integration notes;
* the RTL of both levels, the reference model, the self-checking testbench
  and the SRAM simulation models;
* the constraints of each level by mode, the synthesis script, and the
  layout scripts by stage: floorplan, power grid, scan, placement, clock tree,
  repair, routing, fill, views and hand-off constraints;
* the project's own checks: flat timing of both levels, scan shift through
  every chain, the four-state check and the floorplan check, each with bad
  inputs that must fail it;
* the sign-off configurations with the locked limits, and the run records.

``make handoff`` builds the views that chip integration takes into
``build/handoff``: the routed database and DEF, GDS, LEF, Liberty at SS, TT
and FF, netlist and SPEF of both levels, one SDC per mode and level written
from the final layout, and the flat timing report at SS and FF. The
*Hamal-MXU integration notes* list each view and what it rests on.

Changes since the first sign-off
--------------------------------

* The SRAMs are clocked ahead of the registers that launch into their
  inputs, and the scan chains are ordered by clock net after the clock tree.
  The top's hold cells fell from 6,701 to 3,504 and the tile's from 731 to
  268.
* The top's M5 straps stand every 2.7 µm and its M8 and M9 straps are 2 µm
  wide. The top's drop fell from 1.44% and 1.38% to 1.23% and 1.18%.
* The RTL's internal assertions are back, each waiting for its domain's
  first reset; the netlists are unchanged.
* The flat timing reports the weight and SRAM paths beside the stall and
  broadcast paths, and counts the SRAMs' clock pins in the spread.

What stays open
---------------

* The SRAMs have typical-only timing views and no layout. Every figure that
  rests on them is an estimate, their setup and hold checks carry no derate,
  and they are black boxes in DRC and LVS.
* The top holds 3,504 hold cells, mostly on the data inputs of the load port
  and the fabric link and on paths between gated branches of its clock tree.
* The core clock's spread across the hierarchy is 91.4 ps at SS against
  100 ps.
* Reordered scan chains end up to about 300 µm from their ``scan_out``
  ports.
* Metal density fill is not done, and the kit has no antenna rules.
* In ``shift`` mode the read-back of the hand-off constraints cannot judge
  untimed endpoints behind clock gates.
* One mutant of the tile survives that no check can see.
