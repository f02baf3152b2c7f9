SRAM clocks beside their registers
==================================

The top's clock tree is built with the SRAMs' clock pins taken off, since the
tree builder otherwise puts the SRAMs and the tiles on a macro tree of their
own. The tiles' clock pins stay on, and the builder balances them by the
insertion delay in the tile's timing view (176 to 220 ps at SS, as
``max_clock_tree_path``), so the tiles' pins are reached at about 230 ps and
the top's registers at about 400 ps.

Cause
-----

In the first tree each SRAM's clock pin was joined to the leaf net nearest
to it once the tree stood. The leaf buffers then drove the 25 fF pin over the
remaining wire up to the pin in the SRAM's corner, and the SRAMs were clocked
from 428 to 528 ps at SS, up to 120 ps after the registers that they face.
A late SRAM clock costs hold buffers on every SRAM input, on top of the
50 ps of hold that the macro asks.

Fix
---

Each SRAM gets a buffer of its own beside its clock pin, of the size of the
nearest leaf buffer and fed from the net that feeds that leaf buffer, so the
SRAM sits at the depth of the registers of that leaf (``insert_buffer`` with
``-buffer_name`` and ``-net_name``).

.. list-table::
   :header-rows: 1

   * - Run
     - Top registers, core clock at SS (ps)
     - SRAM clock pins at SS (ps)
   * - on the nearest leaf net
     - 388 to 520, median 406
     - 428 to 528
   * - own buffer from the feeding net
     - 388 to 436, median 406
     - 421 to 460

These are the placement estimates right after the tree. In run 5, 4,983 of
the top's 9,114 hold cells stood in the SRAM band.

Routed clocks
-------------

The routed top of run 12 (the same flow on a newer top RTL) failed sign-off's
port skew at the slow corner::

   fail port_skew/func/SS/core_clk: 0.047083 ns (at most 0.044444), u_feeder.word[213]$_DFF_P_/CLK at 0.4783, mean 0.4313; 1 of 636 port registers over

Flat timing at SS gave these arrivals of the core clock (ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Tile registers
     - Top registers
     - Feeder words (behind ``u_feeder.u_word_gate``)
     - SRAM clock pins
   * - 12
     - 446 to 464
     - 436 to 487
     - 458 to 513
     - 494 to 522
   * - 13
     - 427 to 442
     - 410 to 489
     - 424 to 439
     - 393 to 464
   * - 14
     - 427 to 442
     - 409 to 450
     - 425 to 440
     - 436 to 468

Two things were late in run 12. The tree builder, allowed 30 ps of skew at
the top, had left the 280 registers behind the feeder's word gate 50 to 80 ps
after the rest, and the SRAMs' own buffers (the leaf buffer's size,
``BUFx4``) drove the 25 fF pin with an 86 ps edge and reached it about
90 ps after the mean. Run 13 bounded the top's tree to 20 ps of skew, like
the tile's, and fed each SRAM's buffer (now the strongest tree buffer) two
levels above its leaf. The gated branch came into line, but the long wire
from the upper net to the SRAM corner slowed that net's other leaves, and the
SRAM port registers on them rose to 489 ps. Run 14 keeps the 20 ps bound and
the strongest buffer, but places it beside the nearest leaf buffer and feeds
it from that buffer's own net, so that the long wire hangs on the strong
buffer alone. Sign-off then read a port skew of 22.4 ps (at most 44.4 ps),
and flat timing a spread of 59.2 ps over both levels at SS. The SRAMs are
still about 20 ps after the mean, which the hold repair covers (6,701 hold
cells at the top in run 14).
