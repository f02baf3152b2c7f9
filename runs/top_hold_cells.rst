Hold cells at the top
=====================

The routed top of run 15 held 6,701 cells that hold repair had inserted
(``hold*``, 425.5 µm²), beside 18,733 cells of its own netlist. The record of
the SRAM clocks had put most of them on the SRAM inputs. Each hold cell of
that layout was traced forward through buffers to the pin that it serves:

.. list-table::
   :header-rows: 1

   * - Pins served
     - Hold cells (run 15)
   * - scan inputs (``SI``) of the top's flops
     - 3,145
   * - data inputs (``D``) of the top's flops
     - 2,723
   * - SRAM inputs
     - 780
   * - other cells
     - 263

Before repair, at the fast corner, 2,272 endpoints missed hold by at least the
flow's 5 ps margin, 27.6 ns in all. The largest groups were the data inputs
of the load port and of the fabric link (512 and 248 endpoints, about 20 ps
each: their registers sit behind clock gates and arrive about 23 ps after the
mean arrival that the port budgets count from), the predictor's registers
among themselves (385, 9 ps each, between gated branches up to 48 ps apart),
and the scan chains, whose flops were stitched by location before the clock
tree and so hopped between branches of the tree at almost every link. Half of
the hold cells came in the global-route step, where the routed clock reached
the tile-port registers about 17 to 24 ps later than the placement estimate
had.

Fixes
-----

Two causes were fixed where they arise.

* The SRAMs are clocked ahead of the registers that launch into their
  inputs (the plan's section SRAM clocks). Each SRAM's clock pin hangs on a
  chain of tree buffers from the level of the tree whose arrival comes nearest
  to 40 ps at SS before the median of its launching registers, bounded by the
  spread across the hierarchy.
* Once the tree stands, each scan chain visits its flops leaf clock net by
  leaf clock net (``flow/scan_reorder.tcl``), so that nearly every shift path
  joins two flops on one net. The wire between the top's chained flops fell
  from 32.2 mm to 14.8 mm; in the tile, where the flops lie closer, it rose
  from 5.4 mm to 6.4 mm, and the tile's hold cells fell from 731 to 268.

Tried and left out, each judged by the hold cells after routing:

* The SRAMs kept on the tree with a clock latency for the tree builder to
  build as skew: the builder ignores latencies on macro pins, and the tree as
  a whole came out later, with 8,344 to 8,596 hold cells.
* Input-port registers clocked early, by latencies for the tree builder or by
  hanging their clock gates higher: the whole tree moved later, or the SRAMs
  behind those registers lost their lead; 4,514 hold cells.
* A repair of the clock tree on the global routes: hold at the final
  extraction then failed by 18 ps at 390 endpoints.
* Hold repair at the global-route step alone, without the placement step's:
  4,070 hold cells, no fewer.

The first layout with both fixes (the SRAMs 45 ps ahead of their earliest
launching register) broke the spread across the hierarchy: 112.5 ps at SS,
which the review of the change found (R14 in the design review). The lead
now counts from the median launching register and is bounded from below.

Results
-------

The figures after the change are those of the release run (run 23, a clean
checkout of commit 4440d4d), equal to those of the rehearsal of run 22. The
top's own cells include the tile's views, so synthesis gave 18,763 cells
against 18,733, with the same RTL. The power and drop rest on the
specification's SRAM estimates and on 7.62 mW for each tile (7.65 mW in run
15), each tile's own figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 23 (release)
   * - hold cells at the top, count and area
     - 6,701, 425.5 µm²
     - 3,504, 221.8 µm²
   * - hold cells in the tile
     - 731, 45.1 µm²
     - 268, 17.9 µm²
   * - the top's own cells, placed (synthesis)
     - 39,292 (18,733)
     - 35,522 (18,763)
   * - the top's placed cell area, without macros
     - 5,389 µm²
     - 5,153 µm²
   * - power under the workload at TT
     - 135.0 mW
     - 134.7 mW
   * - SRAM input setup at SS, hold at FF (flat timing)
     - +99.4 ps, +15.5 ps
     - +146.8 ps, +17.3 ps
   * - core-clock spread with the SRAM clock pins, SS and FF
     - 59.2 ps, 46.0 ps
     - 91.4 ps, 48.0 ps
   * - the top's static drop, VDD and VSS
     - 1.44%, 1.38%
     - 1.23%, 1.18%

The remaining hold cells are the data inputs of the load port and the link,
whose registers are clocked after the mean arrival, and paths between gated
branches of the top's tree, mostly found at the global-route step. Both are
open: a tree that brings the ports' clock gates ahead of the mean without
delaying the rest, or that is balanced on routed clocks, was not found.
