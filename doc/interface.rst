Hamal-MXU interface
===================

Hamal-MXU computes one INT8 convolution layer per pass. It reads activations
and weights from its own SRAMs, multiplies and accumulates them in eight tiles
of 8 output channels by P pixels, requantizes every result to INT8 and streams
the results out. A checker recomputes the sum of every pixel's 64 results from
the same activations, and any difference raises ``fault``. This document
specifies what is seen at the ports and registers. The sizing parameter P
(``PIXELS``) is 4 in this implementation.

Ports
-----

All ports are on the north edge except the fabric link, which enters on the
west edge and leaves on the east edge. No port is on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz or 1.2 GHz by speed grade
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 600 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - core
     - load port handshake
   * - ``ld_addr``
     - in
     - 11
     - core
     - load address (see `Load port`_)
   * - ``ld_data``
     - in
     - 256
     - core
     - load data
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - core
     - output stream handshake
   * - ``out_last``
     - out
     - 1
     - core
     - last beat of a group
   * - ``out_data``
     - out
     - 64
     - core
     - one output channel of one pixel from each tile
   * - ``fault``
     - out
     - 1
     - core
     - one-cycle pulse for each group whose checksum mismatched
   * - ``ahb_*``
     - in, out
     -
     - fab
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``lnk_in_valid``, ``lnk_in_data``
     - in
     - 1, 288
     - fab
     - fabric link input (west)
   * - ``lnk_out_valid``, ``lnk_out_data``
     - out
     - 1, 288
     - fab
     - fabric link output (east)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42, 42
     - core, fab
     - scan chains (see `Scan`_)

A transfer on a valid/ready port happens at a rising ``core_clk`` edge at
which both valid and ready are high. ``ld_ready`` and ``out_valid`` are driven
from registers and never depend combinationally on an input. No path runs
combinationally from an AHB-Lite input to an AHB-Lite output.

Data format
-----------

A pass computes G groups with one set of weights. A group is P adjacent output
pixels of one image row by 64 output channels. Output channel ``o`` is
computed by tile ``o / 8``, as its local channel ``o % 8``.

The image is H rows by W columns with C input channels. C is a multiple of 8,
and ``N = C / 8`` is the number of 8-channel words per pixel. The window is
1x1 or 3x3, with stride 1 and zero padding of one pixel at every image border
for 3x3. The reduction depth is K = 8N for 1x1 and K = 72N for 3x3.

For step ``k`` of a group (0 to K-1), with ``j = k % 8``, the word index
``w = k / 8`` is split into the window offset and the channel word:

* 1x1: ``cw = w``, ``ky = kx = 1``.
* 3x3: ``cw = w % N``, ``kx = (w / N) % 3``, ``ky = w / (3N)``.

The activation of pixel ``p`` (0 to P-1) at step ``k`` of a group whose first
output pixel is ``(y, x0)`` is channel ``8 cw + j`` of input pixel
``(y + ky - 1, x0 + p + kx - 1)``, or 0 when that pixel lies outside the
image. Groups are numbered from 0 in row-major order: group ``g`` has
``y = g / (W/P)`` and ``x0 = P (g % (W/P))``. G = H W / P.

For each output channel ``o`` and pixel ``p`` of a group, with ``a[k][p]``
the activation and ``w[o][k]`` the weight of step ``k`` (all signed INT8):

* ``acc = sum over k of a[k][p] w[o][k]``, a 24-bit signed value.
* ``z = acc * scale[o] + bias[o]``, exact (40-bit signed), with ``scale``
  unsigned 16-bit and ``bias`` signed 32-bit.
* ``q = sat8((z + R) >>> shift)``, where ``R = 2^(shift-1)`` for shift > 0
  and 0 for shift = 0, ``>>>`` is an arithmetic shift and ``sat8`` clamps to
  -128 to 127.
* ``r = z - (q << shift)``, the exact 40-bit residual.

The checker forms ``S_p = sum over k of a[k][p] ws[k] + B`` modulo 2^48, where
``ws[k]`` is the weight-sum word of step ``k`` and ``B`` the bias-sum word.
Software loads ``ws[k] = sum over o of w[o][k] scale[o]`` and
``B = sum over o of bias[o]``. The checker compares ``S_p`` with the sum over
the 64 channels of ``(q << shift) + r``, which equals the sum of ``z``. Any
difference in any pixel of a group makes that group faulted.

Output stream
-------------

Each group produces 8P beats in pixel-major order. Beat ``b`` of a group
(0 to 8P-1) holds channel ``c = b % 8`` of pixel ``p = b / 8`` from every
tile: byte ``t`` of ``out_data`` (bits ``8t+7`` to ``8t``) is ``q`` of
output channel ``8t + c``. ``out_last`` is high on beat 8P-1 of every group.
Beats leave in group order, and a pass of G groups produces exactly 8PG beats.

Without back-pressure the first beats of consecutive groups are exactly K
cycles apart, so the engine sustains 64P MACs per cycle. The first beat of a
pass is seen at edge A + K + 20 (see `Status transfer`_). The values of a
group leave the tiles' drain ports 2 cycles before they appear on
``out_data``.

``out_ready`` may be low in any cycle and may depend on ``out_valid``. The
engine registers ``stall = out_valid and not out_ready`` and freezes its whole
pipeline for one cycle for each cycle in which that register is high. A beat
offered on ``out_data`` stays unchanged until it is taken. A beat that
arrives while the one ahead of it is refused appears at the edge at which that
one is taken. Back-pressure changes no value and loses or repeats no beat.

Fault output
------------

``fault`` is high for exactly one ``core_clk`` cycle for each faulted group
and is low otherwise. Without back-pressure it is high exactly 4 cycles after
the cycle in which the group's last beat first appears on ``out_data``, which
is 6 cycles after the group's last value leaves a tile's drain port. Under
back-pressure the pulse is delayed by one cycle for every cycle in which the
stall register is high between those two points, and still follows the
group's last beat. ``FAULT_COUNT`` counts the faulted groups since the last
accepted start, and ``FAULT_GROUP`` keeps the last one's number and pixel
count.

Load port
---------

The load port writes the SRAMs and the tiles' scale and bias registers. A beat
is accepted at an edge where ``ld_valid`` and ``ld_ready`` are high. Accepted
beats are written in the order that they were accepted. ``ld_ready`` is low
at every edge that the core reset holds and whenever the port's two-entry
buffer cannot take a beat.

.. list-table::
   :header-rows: 1

   * - ``ld_addr``
     - Target
     - Data
   * - ``0x000`` to ``0x1FF``
     - weights of step ``k = ld_addr[8:1]``; half ``h = ld_addr[0]``
     - ``h = 0``: tile 0 in bits 63:0, tile 4 in 127:64, tile 1 in 191:128
       and tile 5 in 255:192. ``h = 1``: tiles 2, 6, 3 and 7 in the same
       order. Within a tile's 64 bits, byte ``j`` is the weight of its local
       channel ``j``.
   * - ``0x200`` to ``0x2FF``
     - activation word ``ld_addr[7:0]`` of all four activation SRAMs
     - bits ``64s+63`` to ``64s`` go to activation SRAM ``s``; byte ``j`` is
       channel ``8 cw + j``
   * - ``0x300`` to ``0x3FF``
     - weight sum ``ws[k]``, ``k = ld_addr[7:0]``
     - bits 31:0, signed
   * - ``0x400`` to ``0x43F``
     - scale and bias of output channel ``ld_addr[5:0]``
     - scale in bits 15:0 (unsigned), bias in bits 63:32 (signed)
   * - ``0x440``
     - bias sum ``B``
     - bits 47:0
   * - any other
     - none
     - accepted and discarded at the edge after it reaches the head of the
       buffer, also during a pass

Input pixel ``(y, x)`` with channel word ``cw`` is stored in activation SRAM
``x % 4`` at word ``((y W/4) + x/4) N + cw``. W must be a multiple of 4, and
the image must fit: ``H W N / 4 <= 256``.

A pass is busy from the accepted start until its last beat has been taken and
its last group checked. Beats to the weights, weight sums, scales, biases and
bias sum are written only while no pass is busy. One that arrives during a
pass waits in the buffer, and later beats wait behind it. Activation beats are
also written during a pass, in cycles in which the feeders do not read the
activation SRAMs and the stall register is low. Software writes only
activation words that the running pass has finished reading, so that the next
image streams in while a pass computes. A pass reads words of group ``g``
only while it feeds group ``g``; for 3x3 it also reads the neighbouring rows.
A start is accepted only once every beat accepted before it has been written,
so the first read of a pass sees all of them.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` and supports single 32-bit
accesses. Each NONSEQ or SEQ transfer is one access. Every access takes one
data-phase cycle with OKAY, except an ERROR, which takes two cycles
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high).
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored. An access is
answered with ERROR, and has no effect, when:

* ``ahb_hsize`` is not 2 or the address is not a multiple of 4,
* the address is not in the table below,
* a read-only register is written,
* the register is core-side and the core is in reset,
* the fabric side is itself in reset (see `Resets`_),
* ``CTRL`` is written while a start is pending, or while the configuration
  is not legal (see below). The decision is taken in the address phase, so
  this holds for any value written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - fabric
     - RO
     - ``0x484D5855``
     - constant
   * - ``0x004``
     - ``CTRL``
     - core
     - WO, reads 0
     - 0
     - bit 0 ``START``: writing 1 requests a pass. Added in release 1.1:
       bit 1 ``INJECT`` and bits 7:2 ``INJECT_BIT``, taken with ``START``
       (see `Checker self-test`_)
   * - ``0x008``
     - ``STATUS``
     - core
     - RO
     - 0
     - bit 0 ``BUSY`` (pass pending or running), bit 1 ``PENDING``, bit 2 ``FAULTED`` (a group of the
       last pass faulted), bits 31:16 ``PASSES`` (passes completed, wraps)
   * - ``0x00C``
     - ``FAULT_COUNT``
     - core
     - RO
     - 0
     - bits 15:0 faulted groups since the last accepted start
   * - ``0x010``
     - ``FAULT_GROUP``
     - core
     - RO
     - 0
     - bits 15:0 number of the last faulted group, bits 18:16 number of its
       pixels that mismatched (1 to P)
   * - ``0x014``
     - ``VERSION``
     - fabric
     - RO
     - ``0x00000103``
     - constant, added in release 1.3: bits 15:8 the major and bits 7:0 the
       minor release number, bits 31:16 read 0 (see `Version`_)
   * - ``0x020``
     - ``CFG_WINDOW``
     - fabric
     - RW
     - 0
     - bit 0: 0 for 1x1, 1 for 3x3
   * - ``0x024``
     - ``CFG_WORDS``
     - fabric
     - RW
     - 4
     - bits 5:0 ``N = C/8``
   * - ``0x028``
     - ``CFG_WIDTH``
     - fabric
     - RW
     - 4
     - bits 10:0 ``W``
   * - ``0x02C``
     - ``CFG_HEIGHT``
     - fabric
     - RW
     - 1
     - bits 10:0 ``H``
   * - ``0x030``
     - ``CFG_SHIFT``
     - fabric
     - RW
     - 0
     - bits 4:0 the requantizer's shift

A configuration is legal when ``32 <= K <= 256`` (``4 <= N <= 32`` for 1x1,
``1 <= N <= 3`` for 3x3), W is a non-zero multiple of 4 and of P, H is not
zero and ``H W N <= 1024``.

Writing 1 to ``START`` takes a copy of the five configuration registers and
marks a start pending. The core accepts a pending start when no pass is busy,
no load beat is waiting and the core is out of reset. The accepted pass runs
only on its own copy: configuration writes, and a fabric reset, after the
start write change nothing in it. ``BUSY`` reads high from the ``START`` write
to the end of the pass, with no gap at the acceptance. ``PENDING`` is high
from the ``START`` write until ``STATUS`` shows the accepted pass. A fabric
reset leaves the fabric copy of ``STATUS`` as it was, and the next status
transfer renews it. A core-side change reaches the fabric-side registers
within 12 ``fab_clk`` cycles. A start written during a busy pass is therefore
held and begins when the pass ends. ``FAULTED`` and ``FAULT_COUNT`` clear when a
start is accepted, and ``FAULT_GROUP`` keeps the last faulted group until the
next fault or a core reset.

Register bits outside the listed fields read 0 and ignore writes. Writing 0 to
``START`` has no effect. A read in the transfer after a write to the same
register returns the new value.

Status transfer
---------------

``STATUS``, ``FAULT_COUNT`` and ``FAULT_GROUP`` are read from fabric-side
copies of core-side registers. A four-phase handshake carries them: the core
takes a snapshot of its registers and raises a request, the fabric side loads
all three copies at one ``fab_clk`` edge and acknowledges, and once the
acknowledge has been withdrawn the core takes the next snapshot. A reset of
either side clears the request and the acknowledge but never the snapshot, so
a copy loaded while a reset is being synchronized shows a snapshot taken
before it.

``BUSY`` reads the copy's busy flag or ``PENDING``. ``PENDING`` is set by the
START write. The start is carried by a second four-phase handshake: the core
acknowledges the request as it accepts the start and withdraws the
acknowledge once the request has fallen. Each snapshot carries a mark, the
core's report flag as the snapshot edge samples it. The flag rises at edge
A+1 of an acceptance, with the accepted pass's fields, and falls once the
transfer of a marked snapshot has been acknowledged, so the first snapshot
taken at edge A+2 or later is marked and a snapshot of edge A+1, which still
shows the pass before it, is not. ``PENDING`` falls at the ``fab_clk`` edge
at which the copies load the first marked snapshot, or at the edge after
which the fabric half of the start handshake is idle (its request and the
acknowledge as it sees it both low), whichever is later. ``PENDING``
therefore never reads low before ``STATUS`` shows the accepted pass, ``BUSY``
has no gap at the acceptance, and a ``CTRL`` write that ``PENDING`` no longer
refuses meets an idle start handshake.

Release 1.3.2 changes this rule. Up to release 1.3.1 the core withdrew its
acknowledge only after a status transfer had carried the accepted pass, and
``PENDING`` fell once that withdrawal had crossed back: a whole status round
trip and a synchronizer after the copies, up to 16.9 ``fab_clk`` cycles
after edge A against the read rule's 12. ``PENDING`` now waits for the
marked copy alone.

Each core-side change is made at a ``core_clk`` edge that follows from a port
event. In the table, edge n after an event is the n-th rising ``core_clk``
edge after it, the START write ends at the ``fab_clk`` edge that samples its
data phase, and a beat, a load beat or ``fault`` is seen at the ``core_clk``
edge that samples it high.

.. list-table::
   :header-rows: 1

   * - Event
     - Core edge of the change
     - Change
   * - acceptance of a start
     - edge A (see below)
     - the start is no longer pending; at edge A+1 ``FAULTED`` and
       ``FAULT_COUNT`` clear and the core-side busy flag rises
   * - last beat of a pass (``out_last`` of its last group taken)
     - edge 6 after the beat
     - the core-side busy flag falls and ``PASSES`` counts the pass
   * - ``fault`` pulse
     - the edge that samples ``fault`` high
     - ``FAULTED`` is set, ``FAULT_COUNT`` counts the group and
       ``FAULT_GROUP`` takes its number and pixel count
   * - ``core_rst_n`` falls
     - edge 3 after the fall
     - every core-side field clears (see `Resets`_)

A pending start is accepted at the first edge A at which all of these hold:

* A is edge 3 or later after the ``fab_clk`` edge that ends the START write,
* A is edge 6 or later after the last beat of the pass before it, so that a
  start held behind a pass with no load beat waiting is accepted at the edge
  at which the core-side busy flag falls,
* the load buffer was emptied at an earlier edge. While no pass is busy, a
  load beat is written at the edge after the one that accepted it, one beat
  each edge. During a pass only activation beats are written, and the other
  beats that wait are written one each edge from edge 6 after the last beat
  of the pass. A beat accepted at the edge A of an acceptance waits for the
  pass. A beat accepted while no pass is busy therefore moves A to edge 2
  after it at least, and a start waits while beats keep arriving,
* neither reset holds the start handshake.

A read is sampled at the ``fab_clk`` edge that samples its address phase and
returns the fabric-side registers as they are after that edge. For a change
made at core edge E, a read sampled at the twelfth ``fab_clk`` edge after E,
or later, returns the new value or a later one, and a read sampled at or
before E returns an earlier value. The same holds for ``PENDING`` with E
the edge A+1 after the acceptance, at which the fields that it waits for
change: ``PENDING`` falls with the first copy that shows them. Up to release
1.3.1 this document counted ``PENDING`` from edge A. A ``PENDING`` that waits
for the copy of the accepted pass cannot meet that: the marked copy is the
first that shows the changes of edge A+1, which the rule places up to the
twelfth ``fab_clk`` edge after A+1, and where a ``fab_clk`` edge falls between
A and A+1 that is the thirteenth after A. A read therefore returns, in each field, a value that
the core side held at some time within the 12 ``fab_clk`` cycles before it,
and a value held for less than that may never be shown.

A reset of either side stops the transfer. A change made while either half of
the handshake is held, or not yet shown when it began, is shown from the
twelfth ``fab_clk`` edge after both halves have left reset. A fabric reset
keeps the copies and clears ``PENDING``, so until the next transfer after it
``BUSY`` may read low for a pass accepted before the reset. A core reset
clears the copies with the core-side fields, so the first read answered OKAY
after it returns the cleared values. Either reset also clears the fabric
side's wait for a marked copy, with the start handshake, so ``PENDING``
reads low from the edge at which the reset holds the fabric half of the
handshake, also where a core reset came between an acceptance and the marked
copy and cleared the report flag.

The edge counts in this document assume that an edge of the other clock, or
a reset pin's change, does not coincide with the counted edge. Where it does,
a synchronizer may resolve either way and the count may be one higher.

Checker self-test
-----------------

Added in release 1.1. Software tests the checker by passes that must fault
in a known way. A ``CTRL`` write with ``START`` = 1 and ``INJECT`` = 1 starts
a self-test pass. ``INJECT`` and ``INJECT_BIT`` are taken with the five
configuration registers at the start write and belong to that start alone.
An accepted start copies them into the pass, a start discarded by a reset
takes them with it, and no later start inherits them. A ``CTRL`` write with
``START`` = 0, or one answered with ERROR, stores nothing.

In a self-test pass with ``INJECT_BIT`` b from 0 to 47, bit b of the
predicted sum ``S_p`` of every pixel of the pass's first group (group 0) is
inverted ahead of the compare. Without a real error every pixel of that group
then differs from its sum in bit b alone, and the difference goes through the
same compare as a real one. Group 0 therefore faults with all P pixels: one
``fault`` pulse at the latency given in `Fault output`_, and once the status
has reached the fabric side ``FAULTED`` = 1, ``FAULT_COUNT`` = 1 and
``FAULT_GROUP`` = 0 with P pixels in bits 18:16. The pixels of a group are
compared one after another on the same 48-bit compare, so a compare bit stuck
at equal shows as a self-test pass with that bit that does not fault
(``FAULT_COUNT`` = 0). A walk of b over 0 to 47 tests every compare bit for every pixel.
``INJECT_BIT`` values 48 to 63 invert no bit, and such a pass is checked as
one without ``INJECT``.

A real difference in group 0 of a self-test pass goes through the same
compare, together with the inverted bit, and a difference in bit b alone
cancels it. The outcome of group 0 therefore follows from the rule above, but
it does not report real faults as a checked group does, and group 0 of a
self-test pass is not counted as checked for real faults. Every later group
of the pass is checked as usual, and a real mismatch there is recorded and
signalled as in any pass. ``out_data`` and every other output are exactly as
in the same pass without ``INJECT``.

An accepted start clears ``FAULTED`` and ``FAULT_COUNT``, so software reads
``STATUS``, ``FAULT_COUNT`` and ``FAULT_GROUP`` after a self-test pass ends
and before it writes the next ``START``. A start written during the self-test
pass is held as usual, and its acceptance at the end of the pass clears the
outcome before it may have been read.

Version
-------

Added in release 1.3. ``VERSION`` tells software which release it drives, and
so whether ``CTRL.INJECT`` exists: release 1.3 reads ``0x00000103`` (major 1,
minor 3). Like ``ID`` it is on the fabric side and read-only, so a write, a
size other than a word, an address that is not a multiple of 4 or any access
during fabric reset answers ERROR, and a read during core reset answers OKAY.

Releases up to 1.2 do not decode ``0x014`` and answer a read there with
ERROR, which a driver takes as release 1.2 or older. That answer cannot tell
release 1.0, which has no self-test, from 1.1 or 1.2. A later change made in
metal alone can set the minor number up to 15 (see the integration notes);
the major number changes only with a new layout.

``VERSION`` numbers the programming model, not the speed grade. Release 1.3
reads ``0x00000103`` in the 1.125 GHz grade and in the 1.2 GHz grade alike,
since the grade changes no register, field or cycle count at the ports. The
grades are told apart by their hard macro and hand-off views (see the
integration notes). Release 1.3.2 also reads ``0x00000103``: it changes only
when ``PENDING`` falls (see `Status transfer`_), and no register, field or
rule that software uses. So does the wide-memory derivative of release 1.3.2,
which holds the weights in two wider SRAMs and changes nothing at the ports;
it too is told apart by its hard macro and hand-off views.

Resets
------

Each reset pin may be asserted asynchronously. Each is synchronized in its own
domain and in the other, and must be held low for at least 16 ``core_clk``
cycles and at least 8 ``fab_clk`` cycles. A domain's registers are held in
reset at every rising edge of its clock from the third after the pin falls to
the second after the pin rises. The other domain's logic that follows the
reset is held at the same edges of its own clock. Either reset clears both halves of the start handshake and of the
status handshake, the core's report flag and the fabric side's wait for the
copy that shows an accepted pass, and so ``PENDING``. In this section "during" a reset means while the logic is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Ends any pass: no beat and no ``fault`` follow until a new start is
       accepted. Clears the load buffer, so a beat not written before the first
       held edge is discarded, though one written at that edge may be kept.
       Also clears the output stream, the stall register, ``STATUS``, the fault
       log (``FAULT_COUNT``, ``FAULT_GROUP``) and any pending start.
       ``ld_ready`` is low at every edge that the reset holds. ``out_valid``
       and ``fault`` fall at the first of them, so a beat or a pulse offered
       before it can still be taken there. ``ld_ready`` rises at the third
       ``core_clk`` edge after ``core_rst_n`` rises. Core-side registers answer
       ERROR to every NONSEQ or SEQ transfer whose address phase is sampled
       from the third ``fab_clk`` edge after ``core_rst_n`` falls to the second
       after it rises, and the first OKAY read shows their cleared values. The
       fabric-side registers work as usual. The bias sum is cleared, and the
       SRAM contents, scales and biases are kept.
   * - ``fab_rst_n``
     - Returns the configuration registers to their reset values, drops the
       beat sampled at the edge before the first held edge and every beat
       sampled at a held edge (``lnk_out_valid`` low), and discards a start
       that the core has not accepted. A running pass continues with its own
       copy. The AHB-Lite slave answers ERROR to every selected NONSEQ or SEQ
       transfer whose address phase is sampled from the third ``fab_clk``
       edge after ``fab_rst_n`` falls to the second after it rises. A write
       answered OKAY takes effect, except where its data phase ends at the
       first edge held by a reset, which overtakes it: the register keeps its
       reset value, and a START write creates no start.
       Outside a transfer it drives ``ahb_hreadyout`` high and
       ``ahb_hresp`` low.

A reset of one domain alone neither loses nor invents a start: a start is
accepted once, or is discarded by a reset, and only a write of ``START``
creates one. A START write whose data phase ends at an edge at which either
reset holds the fabric half of the start handshake creates no start. Load-port beats and AHB-Lite transfers may begin in the first
cycle after either reset ends. A load beat is accepted once ``ld_ready``
rises, and an AHB-Lite transfer gets OKAY once the slave is out of reset.

Fabric link
-----------

``lnk_out_valid`` and ``lnk_out_data`` repeat ``lnk_in_valid`` and
``lnk_in_data`` exactly two ``fab_clk`` cycles later. The first beat carried
after a fabric reset is the one sampled at the edge at which the link's logic
leaves reset. The link has no ready.
``lnk_out_data`` holds the last valid beat while ``lnk_out_valid`` is low.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - weight, weight-sum, scale, bias or bias-sum beat during a pass
     - accepted into the buffer while it has room, written after the pass ends
   * - activation beat during a pass
     - written in the next cycle without a feeder read or stall
   * - load beat accepted before a start is accepted
     - written before the pass's first read
   * - start written during a pass
     - held pending, accepted when the pass ends
   * - start written while one is pending, or in the transfer right behind
       another START write
     - ERROR, ignored
   * - start written in the first transfer after a read shows ``PENDING``
       low
     - accepted once: the start handshake is idle by then
   * - configuration write right ahead of a START write
     - the START write is judged, and the pass copies, with the new value
   * - configuration write while a start is pending or a pass runs
     - takes effect at the next start write
   * - ``out_ready`` low in any cycle of a group
     - pipeline frozen, no value changed
   * - AHB-Lite access during core reset
     - fabric-side registers as usual, core-side ERROR
   * - AHB-Lite access whose address phase is sampled from the third
       ``fab_clk`` edge after ``fab_rst_n`` falls to the second after it
       rises
     - ERROR
   * - load beat during core reset
     - not accepted (``ld_ready`` low)

Scan
----

Scan is full and mux-D. ``scan_in[32+i]`` and ``scan_out[32+i]`` carry the
top's own chains, 8 in the core domain (``i`` = 0 to 7) and 2 in the fabric
domain (``i`` = 8, 9). ``scan_in[4t+c]`` and ``scan_out[4t+c]`` carry chain
``c`` of tile ``t``. Each chain holds at most 1,000 flops of one clock domain
and shifts on the rising edge while ``scan_en`` is high.
