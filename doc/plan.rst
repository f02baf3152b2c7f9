Hamal-MXU plan
==============

Hamal-MXU is one of the four convolution engines of a safety NPU. In each
core cycle it multiplies the INT8 activations of P output pixels by the INT8
weights of 64 output channels and accumulates the products, 64P
multiply-accumulates in all (256 at P = 4). Each finished sum is requantized
to INT8 with a per-channel scale and bias and a per-layer shift, and each
pixel is checked against a checksum that is predicted from the same
activations. The engine is built in ASAP7 for 1.125 GHz at the slow corner
(SS, 0.63 V, 100 °C) as two levels. The tile ``mxu_tile`` is hardened once and
placed eight times. The top ``mxu`` holds the SRAMs (nine, or seven in the
wide-memory derivative), the sequencer, feeders, checker and interfaces, and
two stages of a fabric link that crosses the die. The behaviour at the ports
and registers is specified in the *Hamal-MXU interface* document, and this
plan gives the structure, sizes and budgets behind it.

Levels
------

=====  ============  ========================  ===========  ===================================
Level  Module        Instances                 Own cells    Contents
                                               (estimate)
=====  ============  ========================  ===========  ===================================
top    ``mxu``       1                         18,000       SRAMs, sequencer, feeders, load
                                                            unit, predictor, checker, output
                                                            stream, AHB-Lite slave, reset
                                                            synchronizers, fabric link
tile   ``mxu_tile``  ``u_tile_0`` to           26,000       8 × P MAC units, accumulators and
                     ``u_tile_7``                           shadows, scales and biases,
                                                            requantizer, drain
=====  ============  ========================  ===========  ===================================

Tiles 0 to 3 form the north row and tiles 4 to 7 the south row, each from west
to east. Tile t computes output channels 8t to 8t + 7. The tile is
instantiated without parameter overrides, so the sizing parameter ``PIXELS``
of ``mxu_pkg`` holds at both levels (see `Sizing decision`_).

Data flow
---------

A pass computes G groups with one set of weights. A group is P adjacent output
pixels of one image row by 64 output channels, and it takes K steps, each one
input channel at one window position. K is C for a 1x1 window and 9C for a
3x3 window, between 32 and 256. Groups follow each other without a gap, and a
group completes every K cycles.

In step k the sequencer reads word k of the weight SRAMs and of the
weight-sum SRAM. The weights and the weight sums have separate address
counters, because one shared counter with a fault would shift both sides of
the check alike and hide the error. Every eighth step the feeders read one
8-channel word per pixel from the activation SRAMs and rotate the words into
pixel order. They then broadcast one channel of P pixels (8P bits) per step to
all tiles. Pixel x is stored in activation SRAM x mod 4, so P adjacent pixels
lie in different SRAMs and a window offset is only a rotation. Each tile
column c receives 128 weight bits per step, 64 for tile c and 64 for tile
c + 4. In the wide-memory derivative the two weight SRAMs each serve a pair of
columns with 256 bits per step. Up to release 1.3.2 four weight SRAMs served
one column each, the SRAM above column c. The step's valid, first and last
flags travel through the same registers as its data.

Each tile is output-stationary. Its 8P MAC units register the product and add
it into a 24-bit accumulator. At a group's last step the accumulators are
copied into shadow registers and start the next group. The requantizer then
drains the 8P shadow values in pixel-major order, one per cycle, while the next
group computes. The drain takes 8P cycles, which at P = 4 equals the smallest
K. The eight tiles drain in lockstep. In each drain cycle the top receives
channel c of pixel p from all tiles and forms one 64-bit output beat from the
eight q bytes.

The predictor sits at the spine's centre and takes the step stream one cycle
before the tiles' input registers take it, so that both sides of the check see
the same values. For each pixel it accumulates ``a[k][p] × ws[k]`` over the
group's steps, starting from the bias sum B. Finished sums enter a two-entry
queue together with the group number, and an entry is released after the
group's last pixel has been compared. That compare comes about 8P + 11 cycles
after the group's shadow copy, 43 cycles at P = 4 and 35 at P = 3. One entry
is not enough, because this exceeds the smallest K of 32. Two entries are
enough, because it stays below 2K for all K.

The checker rebuilds ``z = (q << shift) + r`` for the eight values of a drain
cycle, sums them per pixel over the pixel's eight drain cycles, and compares
the sum with the predicted ``S_p`` modulo 2^48. Its first adder level sits at
each tile column in the spine and adds the north and south tiles' values, so
four column sums rather than eight drain buses converge at the centre. A
mismatch in any pixel marks the group as faulted.

.. table:: Registers along one step and one output value

   ==================================  ==========================  ==================================
   Register                            Place                       Holds
   ==================================  ==========================  ==================================
   address and chip-enable registers   beside each SRAM            address of step k, and a copy of
                                                                   the previous cycle's
   read registers                      beside each SRAM            word k, one cycle after the
                                                                   SRAM's own output register
   tile port registers                 spine, at each tile's pins  weights of the column, rotated
                                                                   activations, step flags, scale
                                                                   and bias writes, core reset
   input registers                     tile edge                   ``bc_``, ``wt_`` and ``cfg_``
   products, accumulators, shadows     tile                        16-bit products, 24-bit sums
   requantizer stages 1 to 5           tile                        five stages (see `Requantizer`_)
                                                                   ending at the drain port in
                                                                   cycle t
   receive registers                   spine, at each tile's pins  cycle t + 1
   output register and skid buffer     SRAM band, centre           ``out_data`` in cycle t + 2
   checker stages                      spine                       ``fault`` in cycle t + 6
   ==================================  ==========================  ==================================

Word widths
-----------

===============================  ===========================  ==================================
Quantity                         Width (bits)                 Range
===============================  ===========================  ==================================
activation, weight, q            8 signed                     −128 to 127
product                          16 signed                    −16,256 to 16,384
accumulator                      24 signed                    −4,161,536 to 4,194,304
scale, bias, shift               16 unsigned, 32 signed, 5    per output channel, shift per layer
z, residual                      40 signed                    magnitude below 2^38 + 2^31
weight sum ``ws[k]``             32 signed (30 used)          magnitude below 2^29
bias sum, checksum, checker      48, compared modulo 2^48     checksum magnitude below 2^45
===============================  ===========================  ==================================

The accumulator is sized by the critical-case wordlength growth of Wacey and
Bull, *POFGEN: A Design Automation System for VLSI Digital Filters with
Invariant Transfer Function*, Section V.B, equation (11). The bound adds to
the input wordlength the base-2 logarithm, rounded up, of the sum of the
coefficient magnitudes. Up to 256 weights of magnitude at most 128 sum to at
most 2^15, and with 8-bit activations the bound gives 23 bits. The bound
misses one corner case. When every weight and every activation is −128, the
sum is 256 × 16,384 = 2^22, one more than the largest 23-bit value, and the
24th bit is needed. The most negative sum, 256 × (−128) × 127, fits.

The accumulator magnitude is at most 2^22 and the scale is below 2^16, so the
product is below 2^38. With a bias of at most 2^31 in magnitude, z needs 40
bits signed. Without saturation the residual is at most 2^(shift−1) in
magnitude. When q saturates, the residual lies between 0 and z, and 40 bits
hold it too.

A weight sum is at most 64 × 128 × 65,535 = 536,862,720 < 2^29 in magnitude.
It needs 30 bits and is stored as the SRAM's 32-bit word. Each term of the
checksum is then below 2^36, 256 terms stay below 2^44, and the bias sum adds
at most 64 × 2^31 = 2^37. The checksum stays below 2^45 and needs 46 bits.
Both sides of the compare are exact integers below 2^45, so comparing
them modulo 2^48 is exact and leaves two bits of margin.

Stall
-----

The output stream's back-pressure freezes the whole core pipeline. The stall
register is set at an edge where a beat is offered and not taken (``out_valid``
high and ``out_ready`` low). A sink whose ready waits for valid cannot
deadlock the engine. At the next edge the register freezes all pipeline
registers in the eight tiles and in the sequencer, feeders, weight path, load
unit and checker, including the registers that drive SRAM addresses and chip
enables. One beat is still in flight when the freeze takes
effect, and a one-entry skid buffer beside the output register holds it.

The register is built as twelve identical replicas, one beside each tile's
``stall`` pin and one for each of four top regions (sequencer, weight path,
checker, load unit). Synthesis keeps them, and the equivalence check proves
them equal to the single RTL register. Inside a tile ``stall`` passes through
no register. It drives the enables of the tile's pipeline clock gates through
a buffer tree.

An SRAM's own output register is a pipeline stage that the freeze cannot
reach. Without care it would sample the next address at a frozen edge and lose
the word that it holds. While the stall register is high, each SRAM therefore
takes its address and chip enable from a copy of the previous cycle's values,
with the write enable low, and reads again the word that it presents. A load
write is never repeated, because writes happen only in cycles in which the
stall register is low.

Registers that emit one-cycle pulses (``fault``, the group-checked pulse and
the fault log's count) must not hold a 1 across a frozen edge. Each loads its
pulse only in a cycle in which the stall register is low and is cleared
otherwise. A freeze then delays a pulse by one cycle per stalled cycle and
neither stretches nor repeats it.

Memories
--------

The wide-memory derivative holds the weights in two 256x256 SRAMs, for SoCs
whose memory set has no 256x128. Releases 1.0 to 1.3.2 held them in four
256x128 SRAMs, one for each tile column. The activation and weight-sum SRAMs
are the same in both.

=========================  ====================  ============  ====================================
Instances                  Macro                 Size (µm)     Use
=========================  ====================  ============  ====================================
``u_wbuf_0``, ``_1``       ``fakeram7_256x256``  33.25 × 84    wide-memory derivative: weights of
                                                               half h of every step in
                                                               ``u_wbuf_h``, read every step,
                                                               written while no pass is busy
``u_wbuf_0`` to ``_3``     ``fakeram_256x128``   16.72 × 84    releases 1.0 to 1.3.2: weights of
                                                               tile column c, read every step,
                                                               written while no pass is busy
``u_abuf_0`` to ``_3``     ``fakeram_256x64``    16.72 × 42    activations, pixel x in SRAM x mod 4,
                                                               read every eighth step, written in
                                                               any cycle without a feeder read and
                                                               with the stall register low
``u_wsum``                 ``fakeram7_256x32``   8.36 × 42     weight sums, read every step, written
                                                               while no pass is busy
=========================  ====================  ============  ====================================

In the derivative ``u_wbuf_0`` holds half 0 of each step's weights, for tile
columns 0 and 1 (tiles 0, 4, 1 and 5), and ``u_wbuf_1`` holds half 1, for
columns 2 and 3 (tiles 2, 6, 3 and 7). Word k holds step k in the bit order of
the load map (*Hamal-MXU interface*, section Load port), so bits 127:0 feed
the first column of the pair and bits 255:128 the second. A load beat to half
h of a step is then exactly one word of ``u_wbuf_h``. The macro has no write
mask, and no write touches half a word. Both macros are read at the weight
address in every step, and each takes that address and its chip enable from
its own stall copies (``u_wbuf_port_0`` and ``u_wbuf_port_1``). The wrapper
is ``mxu_sram_256x256``.

A pass is busy from its accepted start until its last beat has been taken and
its last group checked. Weights, weight sums, scales, biases and the bias sum
are written only while no pass is busy. Activation words can be written
during a pass, so that the next image streams in while the current one is
computed. A start is accepted only after all earlier load beats have been
written.

The SRAMs have typical timing views only. Their instances carry a 10% derate,
and all figures that rest on them are estimates. Their pins lie on the left
edge on M4 and need about 50 ps of hold at both corners. The kit's
simulation models OR a write into the old word. All simulations, sign-off
included, therefore use the project's models of the macros, which overwrite
on a write and drive X on the read port while the chip enable is low.

Clocks, resets and modes
------------------------

============  =====================  ======  ============  ==============================
Clock         func period            shift   Setup / hold  Domain
============  =====================  ======  ============  ==============================
``core_clk``  888.89 ps (1.125 GHz)  10 ns   27 / 8 ps     tiles, SRAMs, sequencer,
                                                           feeders, checker, load port,
                                                           output stream, ``fault``
``fab_clk``   1,666.67 ps (600 MHz)  10 ns   50 / 8 ps     AHB-Lite slave, configuration
                                                           registers, fabric link
============  =====================  ======  ============  ==============================

The 1.2 GHz grade runs ``core_clk`` at 833.33 ps and keeps every other figure
of this table (see `Speed grade 1.2 GHz`_).

The clocks are asynchronous to each other. ``core_clk`` enters at the centre
of the north edge, drops to the spine's centre on M7 and branches along the
spine to the eight tiles' clock pins and the top's regions. The top clocks its
own registers at the tiles' internal insertion delay, which is read from the
tiles' timing views, so that skew stays within 100 ps across the hierarchy.

SRAM clocks
~~~~~~~~~~~

The SRAMs are clocked ahead of the registers that launch into their inputs,
so that those inputs meet the macro's hold from the clock rather than from
delay cells. At the fast corner an SRAM input holds if

   t\ :sub:`launch` + t\ :sub:`cq` + t\ :sub:`path` ≥ t\ :sub:`SRAM` + t\ :sub:`hold` + u\ :sub:`hold` + m + d

with the macro's hold t\ :sub:`hold` = 50 ps (its typical view serves every
corner), the hold uncertainty u\ :sub:`hold` = 8 ps, the flow's hold margin
m = 5 ps, and d, the 5% early and late derates on the part of the two clock
paths that they do not share, about 10 ps at the fast corner. A scan flop's
clock to QN is about 32 ps at the fast corner after the early derate, and the
SRAM port's multiplexer adds at least 10 ps, so an input whose launching
register shares the SRAM's clock arrival needs about 31 ps more. Most inputs
have more path than that: the address and chip-enable copies reach their pins
in about 69 ps at the fast corner.

The lead that the clock tree step builds is the difference of two arrivals,
and it does not scale with the tree's delay. On the layouts built with it the
leads at the slow corner were 2 to 3 times those at the fast corner, so a
31 ps lead at the fast corner would need 70 to 90 ps at the slow one. The
lead is bounded by the skew budget instead. The SRAMs' clock pins count in
the core clock's spread across the hierarchy, at most 100 ps at each corner,
and the slow corner binds:

   spread = (latest register − median launching register) + lead + tap error ≤ 100 ps

The registers of both levels span about 55 ps at the slow corner and the
median launching register lies about 30 ps before the latest. The step aims
each SRAM 40 ps at the slow corner ahead of the median arrival of the
registers that launch into it, and never earlier than the latest register
less 80 ps, which leaves 20 ps for the steps between the tree's levels and
for the difference between the placement estimate and the routed clock.
About 15 ps of lead remain at the fast corner. Together with the path delay
that is enough for almost every input, and the few on the shortest paths
keep delay cells.

Setup at the SRAM inputs loses the lead. The longest input path, from the
load buffer's read pointer to the weight SRAMs' write data, has about 100 ps
of slack at the slow corner. The read paths gain the lead, since the
macro's output is launched earlier. The flat timing of both levels reports
the SRAMs' inputs and reads, and counts their clock pins in the spread.

Each SRAM's clock pin is taken off the clock before the tree is built, or the
builder would put the macros on a tree of their own. Once the tree stands,
the step finds the launching registers of each SRAM by a fan-in query, and
hangs the SRAM's clock pin on a chain of the strongest tree buffer, one every
35 µm and up to two more, from the tree level whose arrival at the pin comes
nearest to the target, within the tree's 50 ps slew aim. After legalization
it measures each SRAM again and stops where one lies more than 90 ps before
the latest register.

The SRAMs' 10% derate reaches their clock-to-output, not their setup and
hold checks, which the typical view gives as 50 ps at every corner, so the
SRAM input margins carry no allowance for the missing corner views.

Each reset pin is active low and can fall at any time. A two-flop synchronizer
in each domain samples it as data, and the flops behind it have synchronous
resets. A domain's logic is therefore reset at each rising edge of its clock
from the third after the pin falls to the second after it rises, and it runs
normally from the third edge after the pin rises. The tiles follow the top two
core cycles later, through one register at each tile's port and one at the
tile's edge.

Each reset is also synchronized into the other domain and clears both halves
of the start and status handshakes. A reset of one domain alone can thus
neither lose nor invent a start. The longest path that a reset must clear is
the other domain's synchronizer, up to three ``fab_clk`` edges (5.0 ns),
followed by one edge in reset (1.7 ns). The *Hamal-MXU interface* document,
section Resets, requires each reset to last at least 16 ``core_clk`` cycles
and at least 8 ``fab_clk`` cycles. Together these mean at least 14.2 ns (13.3 ns in the 1.2 GHz grade),
about twice what the synchronizers need.

A start write takes a copy of the five configuration registers on the fabric
side. At the accepted start the copy is taken again into core-domain
registers, and the pass runs only on these. AHB-Lite writes and a fabric reset
during the pass cannot change them. The AHB-Lite slave samples each address
phase in flops that the fabric reset does not clear. Each selected access
whose address phase falls in the slave's reset window, which ends at the third
``fab_clk`` edge after the pin rises, is answered with a two-cycle ERROR, and
no write is lost behind an OKAY.

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and both
clocks run at 100 MHz. Clock gates are the kit's ICG cells behind
``mxu_clock_gate``, with the test enable tied to ``scan_en``. Each register
bank of 16 bits or more with an enable has one.

Scan
----

Scan is full and mux-D, with the kit's SDFH flop, whose output is inverted.
Each chain stays in one clock domain and holds at most 1,000 flops, so no
lockup latch is needed. Chains are stitched by location after the first
global placement. Once the clock tree stands, each chain keeps its flops and
ports but visits them leaf net by leaf net, nearest first, so that a flop's
scan input nearly always comes from a flop on the same clock net. A hop
between two branches of the tree carries their skew into the shift path's
hold, and at 100 MHz the shift clock changes nothing of that. A synchronizer's
first stage never ends a chain.

==========================  ======================================  ======  ============================
Chains                      Ports                                   Domain  Flops (estimate, P = 4)
==========================  ======================================  ======  ============================
4 in each tile, 32 in all   ``scan_in[4t+c]``, ``scan_out[4t+c]``   core    about 3,100 a tile, 780 a
                                                                            chain
8 of the top                ``scan_in[32]`` to ``scan_in[39]``      core    about 5,200, 650 a chain
2 of the top                ``scan_in[40]``, ``scan_in[41]``        fabric  about 700, 350 a chain
==========================  ======================================  ======  ============================

A tile holds 768 accumulator, 768 shadow and 512 product flops at P = 4,
with 384 for scales and biases, about 450 in the requantizer and about 210 at
its ports. The top's core flops are mostly the tile port and receive
registers (about 1,650), the SRAM read registers (800), the predictor and its
queue (about 600) and the load buffer (534). The fabric chains hold the link's
578 flops, the configuration registers and the AHB-Lite slave.

Floorplan
---------

The floorplan follows the data flow. Weights come from the north, the
broadcast and the checker run along a spine between the two tile rows, and
the fabric link crosses the die along that spine.

===================  ===========  ==================================================
Region, north first  Height (µm)  Contents
===================  ===========  ==================================================
SRAM band            84           ``u_wbuf_0`` over tile columns 0 and 1 and
                                  ``u_wbuf_1`` over columns 2 and 3 (up to release
                                  1.3.2 ``u_wbuf_c`` above column c), activation
                                  SRAMs stacked in pairs and ``u_wsum`` at the
                                  centre, their registers, the load port, the
                                  output registers, skid buffer and ``fault``
                                  register, and the AHB-Lite slave
gap                  6            halo and grid
north tile row       h            tiles 0 to 3, orientation R0, pins on their south
                                  edges
spine                35           tile port and receive registers, stall replicas,
                                  sequencer, feeders, predictor and checker at the
                                  centre, link stages at one and two thirds of the
                                  width
south tile row       h            tiles 4 to 7, orientation MX, pins facing the spine
south margin         6            halo and grid
===================  ===========  ==================================================

Tile outline
~~~~~~~~~~~~

The tile is a rectangle of width w and height h = 2w at 58% utilization. With
A the tile's cell area from the first synthesis, the core area is A / 0.58 and
w = sqrt(A / 1.16). The tile has no core margin, because its signal pins lie
on its edge and its supply pins on M6 over the core. Both sides are rounded
up to whole rows (0.27 µm) and sites (0.054 µm). The planning outline of
50 × 100 µm corresponds to A of about 2,900 µm², or 0.11 µm² for each of the
26,000 cells.

A tile has about 218 signal pins at P = 4: 64 for weights, 35 for the
broadcast, 57 for scale and bias writes, 50 for the drain, and clock, reset,
stall and scan. The first plan put them on M5 at every second track
(0.096 µm) in the middle 21 µm of the south edge, to keep the broadcast
short (see `Timing budgets`_). As built they spread over 0.8 to 44.8 µm of
the edge, the signal pins other than scan over about 35 µm, and the
broadcast still meets its budget with margin (see the flat timing record).

Die
~~~

The die is 4w + 30 µm wide and 4w + 131 µm high, 230 × 331 µm at w = 50 µm.
The width holds four tile columns, three channels of 6 µm and a 6 µm margin
on the west and east. A channel contains a 1 µm placement halo on each side and
one VDD and VSS pair of the top's M5 straps, and it carries no signal bus. It
has no placement rows, because the placer filled rows there with about 500
repeaters between tile columns 2 and 3, whose mouths then overflowed in global
routing. It stays below the specification's
limit of 10 µm. The edge margins and the gap under the SRAM band have the same
contents and width. The height adds the south margin, two tile rows, the
spine, the gap and the SRAM band.

Up to release 1.3.2 the SRAM band's macros took 108.7 µm of the 230 µm
width. ``u_wbuf_1`` and ``u_wbuf_2`` sat at the outer ends of their columns,
which left about 72 µm between them for the two activation stacks, ``u_wsum``
and their registers. Each SRAM's pin edge faced a strip of at least 6 µm. A
weight SRAM had 138 data inputs. The first plan gave each about five hold
buffers, which with the 128-bit read register and the address copy needed
about 210 µm² at 50% density, 2.5 µm of an 84 µm strip. With the SRAM clocked
ahead (see `SRAM clocks`_) the strip was to hold the read register, the
address copy and the load write registers. As built in release 1.3.1 the
placer put many read registers in the spine, the load buffer drove every
SRAM's write inputs through one multiplexer, and no SRAM input had a hold
cell. What gathered at a weight SRAM's pin edge was the repair buffers of its
write and read buses, 711 and at least 131 respectively on the two west weight
SRAMs.

In the wide-memory derivative the band's macros take 108.3 µm of the die's
215.35 µm width. Each wide weight SRAM sits over its pair of tile
columns with its pin edge on the centre line of the channel between the two,
so that its read outputs lie as far from one column as from the other.
``u_wbuf_0`` is mirrored (MY) with its pins facing east at x = 55.88 µm, and
``u_wbuf_1`` is placed unmirrored (R0) with its pins facing west at
x = 159.46 µm. The activation stacks and ``u_wsum`` stay at the centre, and
each wide macro's pin edge faces about 25 µm of rows up to the nearer
activation stack. The wide macro has 266 data inputs. Its 256 read outputs
lie within the lowest 37 µm of its pin edge at a pitch of 0.144 µm, and its
256 write inputs within the next 37 µm, twice the pin density of the 256x128.
The repair buffers of the write and read buses of two tile columns therefore
gather at one edge of each wide macro, where release 1.3.2 spread them over
the edges of two 256x128. The keep-out along each pin edge is the macros'
2 µm halo: on the first layout the strip from 2 to 6 µm outside each edge
held its cells at 41% of its area, no gcell along the edges overflowed in
global routing and the router reached every data pin. The read registers are
left to the placer, since holding them beside the read outputs moved the
long run to the spine onto the read registers' outputs, with 1,207 more cells
(runs 60 and 61 of the run table).

As built
~~~~~~~~

The first synthesis gave the tile 1,998 µm² of cells, so the tile's die is
45.79 × 89.64 µm (core 43.63 × 87.48 µm, aspect 2.00), placed at 60.2%. With
w = 45.8 µm the top's die is 215.35 × 314.55 µm, the spine 34.8 µm and the
channels 6 µm. Global routing of the top leaves no overflow on the real
tracks, and 15 gcell edges use one track of the router's reserve, which
detailed routing clears. Run records in ``runs/`` hold the figures.

Spine
~~~~~

The spine's width is set by the horizontal tracks at its centre. On each side
of the centre the following cross a vertical cut:

* the fabric link, 289 wires,
* two checker column sums of 48 bits, 96 wires,
* the q bytes of four tiles on their way to the output register, 32 wires,
* the broadcast with its step flags, 35 wires,
* the scale and bias write bus, 57 wires,
* stall feeds, reset pipeline, drain flags and scan, about 20 wires.

This makes about 530 wires. M4 (48 nm pitch) and M6 (64 nm pitch) give 729 and
546 tracks across 35 µm, 1,275 in all, and about 950 after the top's M5 and
M6 straps and the M7 via landings. Demand is 56% of that, which leaves room
for the local wiring of the logic at the centre. At 25 µm the same demand
would take 78%. The first global route of the top with tile abstracts must
show M4 and M6 at the spine's centre without overflow.

Vertical traffic runs on M7 over the north tiles, which use M1 to M6 only. The
weights (128 bits a column), the 256 activation bits and the 32 weight-sum
bits run south, and the output beat, ``out_ready`` and ``fault`` run north.
M7 gives 781 tracks over a 50 µm tile.

Pins
~~~~

On the north edge ``core_clk``, ``core_rst_n``, the ``out_`` ports and
``fault`` sit at the centre above the spine's centre, with ``ahb_``,
``fab_clk`` and ``fab_rst_n`` west of them. ``ld_`` spreads across the band
above the SRAMs, and ``scan_`` sits at the two ends. North-edge pins lie on
M5 and M7, over the SRAMs' M1 to M4 obstructions. The link enters on the
west edge and leaves on the east edge, its data within the spine's 35 µm on
M4 and M6, and its two valid pins just north of the spine. The south edge
has no pins.

Timing budgets
--------------

The budgets below use the kit's slow-corner RVT figures: about 110 ps
clock-to-output and 35 ps setup for a scan flop, 55 to 70 ps enable setup and
about 50 ps clock-to-gated-clock for a clock gate, and the SRAMs' 218 ps
typical clock-to-output (240 ps with the derate) and 50 ps setup. Wire delays
use M7 at 12.5 Ω and 0.147 fF per µm and M4 at 20.3 Ω and 0.189 fF per µm.
Data paths also carry the 5% OCV derate.

The tiles' constraints give the outside 20% of the period (178 ps) at all
functional ports. Tile inputs other than ``stall`` are registered at the edge.
The split therefore binds only the stall, and the top meets it by placing each
replica beside its tile's pin.

===========================================  ======  ==================================================
Path                                         Cycles  Budget and derivation
===========================================  ======  ==================================================
``out_ready`` to the farthest stall replica  1       888.89 − 356 input delay − 27 − 35 setup = 471 ps,
                                                     448 ps after derate, for about 292 µm (84 µm
                                                     along the spine and 208 µm down from the north
                                                     edge). Unbuffered M7 of that length adds 60 ps.
stall replica to the tiles' clock gates      1       888.89 − 27 − 110 − 65 setup − 50 for the clock
                                                     gates' earlier clock = 637 ps, 607 ps after
                                                     derate. The top's part fits the 178 ps share, and
                                                     the tile keeps about 540 ps for its buffer tree
                                                     to all pipeline clock gates, the farthest about
                                                     125 µm from the pin.
SRAM to read register                        1       240 + 35 + 27 = 302 ps of 888.89, with the read
                                                     register beside the SRAM
read register to tile port register          1       about 200 µm of M7 (28 ps unbuffered) within
                                                     683 ps after clock-to-output, setup and derate
address register to SRAM                     1       50 ps setup behind the copy multiplexer, with the
                                                     SRAM clocked 40 ps ahead for the 50 ps hold (see
                                                     `SRAM clocks`_)
broadcast to the eight tiles' inputs         1       84 µm to the outer column's centre, 10.5 µm to the
                                                     end of its pin group and 17.5 µm across half the
                                                     spine give at most 112 µm (18 ps of M4) and a
                                                     fanout of 8, within about 660 ps after
                                                     clock-to-output, the tile's pin-to-register delay
                                                     and setup, and derate
link input, stage to stage, output           1 each  664, 1,471 and 673 ps for about 77 µm each
MAC multiply, accumulate                     1 each  the clock-setting paths of the tile
===========================================  ======  ==================================================

Fault latency
~~~~~~~~~~~~~

Without back-pressure ``fault`` rises 6 cycles after the group's last value
leaves a tile's drain port, one cycle inside the specification's limit of 7.
In cycle t the value is at the drain port.

=====  ===================================  ===============================================
Cycle  Register                             Work before it
=====  ===================================  ===============================================
t + 1  receive register at the tile's pins  wire from the tile
t + 2  column sums                          add the north and south tiles' q values, and
                                            separately their residuals
t + 3  centre sum                           add the four columns, shift the q sum once by
                                            the layer's shift and add the residual sum
t + 4  pixel sum                            add into the pixel's sum over its 8 drain cycles
t + 5  compare                              compare with ``S_p`` from the queue, collect
                                            the group's pixels
t + 6  ``fault`` register at the pin        pulse once the group's last pixel is compared
=====  ===================================  ===============================================

Requantizer
~~~~~~~~~~~

The requantizer takes one value per cycle in four stages, after the stage that
selects the shadow value and its scale. The tile's latency from a group's last
step at its pins to the first drained value is 8 cycles.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      two 24 × 8 partial products, one for each byte of the scale
2      z plus the rounding half, with the channel's bias
3      saturation check by masks of the shift, and q
4      residual ``z − (q << shift)``, into the drain port registers
=====  ==================================================================

Power
-----

The tile's grid uses M1 and M2 rails and M5 and M6 straps, and its supply pins
are on M6. The top's grid is an M8 and M9 mesh that reaches the tiles' M6
pins and the top's own M5 and M6 straps through M7. The SRAMs' M4 rails are
reached by a macro grid of M5 straps. The mesh is fed at a bump array on M9,
which the top's analysis takes as its power sources.

Static IR drop is limited to 2% per rail, and the drops of the two levels add.
The limit is split into 0.5% inside a tile and 1.5% at the top, 3.5 mV and
10.5 mV at 0.7 V. In the top's analysis each placed macro draws its power at
its supply pins.

=====================  =====  ===============================================  =========
Macro                  Count  Power each                                       Drawn at
=====================  =====  ===============================================  =========
``fakeram7_256x256``   2      wide-memory derivative only: 8.53 mW at          M4 pins
                              1.2 GHz, twice the 256x128's
``fakeram_256x128``    4      up to release 1.3.2: 4 mW, the specification's   M4 pins
                              estimate, and 4.27 mW at 1.2 GHz
``fakeram_256x64``     4      2.5 mW, the specification's estimate, and        M4 pins
                              2.67 mW at 1.2 GHz
``fakeram7_256x32``    1      1.5 mW, the specification's estimate, and        M4 pins
                              1.60 mW at 1.2 GHz
``mxu_tile``           8      the tile's power under the sustained workload    M6 pins
=====================  =====  ===============================================  =========

The specification's estimates hold at 1.125 GHz, and the 1.2 GHz grade scales
them with the clock. The specification gives no figure for the 256x256. Each
of its accesses reads twice the bits of a 256x128 access at the same depth, so
the derivative's analysis takes twice the 256x128's power for each of its two
weight SRAMs. The SRAMs' power at 1.2 GHz is then 29.3 mW in both memory
sets, in fewer macros in the derivative.

The analysis fails when a placed macro has no power. The tile's figure comes
from the testbench's sustained workload run, whose activity also gives the
tile's IR drop.

The top aims at 1.3% on each rail, so that a 10% growth of the SRAM or tile
estimates still passes its 1.5% share. Its worst points are single strong
clock buffers in the SRAM band, where a row beside an SRAM's halo or above
the SRAMs reaches the grid only through the nearest M5 strap of the core grid
along its thin M1 and M2 rails. The core's M5 straps therefore stand every
2.7 µm, so that no cell is more than 1.35 µm of rail from one, and stop 2 µm
short of each tile, clear of the wires into its pins. The M8 and M9 straps
are 2 µm wide, since their 0.4 Ω per square carries each bump's current
sideways to the band. Their centres moved 0.2 µm west, and the bumps' feed
points still lie on them.

Targets
-------

============================================  ==============================================
Target                                        Value
============================================  ==============================================
core clock at SS, 0.63 V, 100 °C              1.125 GHz, and 1.2 GHz in the second grade
throughput                                    at least 64P MACs per cycle
``fault`` after a group's last drained value  at most 7 cycles without back-pressure
tile outline                                  rectangle, aspect about 1:2, 58% utilization
plain channels between tiles                  at most 10 µm
routing layers                                M1 to M6 in tiles, M1 to M7 at the top, M8 and
                                              M9 for power
SLVT cells                                    at most 25% at each level
core-clock skew across the hierarchy          at most 100 ps
static IR drop                                2% per rail, 0.5% tile and 1.5% top
============================================  ==============================================

Sizing decision
---------------

``PIXELS`` is 4 as planned, or 3 if the first tile synthesis runs large. It is
chosen once, as the value whose tile cell count lies nearer 26,000, and the
tile outline then follows from that value's cell area. The counts below come
from the first synthesis at the slow corner with 888.89 ps. Both lie well
below the estimate, and 4 is the nearer, so ``PIXELS`` stays 4. The tile's
outline is therefore smaller than the planning figure of 50 x 100 µm, and the
die shrinks with it (see `Floorplan`_).

=======  ==========  ======================  ====================
PIXELS   Tile cells  Tile cell area (µm²)    Top's own cells
=======  ==========  ======================  ====================
4        12,265      1,942                   18,615
3        9,672       1,556                   not synthesized
=======  ==========  ======================  ====================

The flow's synthesis, which keeps every register, gives 12,787 tile cells
(1,998 µm²) and 18,754 cells of the top's own (29,829 µm² with the nine SRAMs
and eight tiles as macros). Run records in ``runs/`` give the later counts.

Release 1.1: checker self-test
------------------------------

Release 1.1 adds the checker self-test of the interface specification
(section "Checker self-test") as a functional ECO on the routed top of release
1.0. The tile, the outline, the pins, the power grid and the clock tree stay as
released, and no cell of 1.0 moves.

Logic
~~~~~

``INJECT`` and ``INJECT_BIT`` are bits 1 and 7:2 of the ``CTRL`` write data.
They join the start snapshot, 7 flops behind the snapshot's clock gate, which
opens only on an accepted ``START`` write, so a write with ``START`` = 0 or an
ERROR loads nothing. The core copies them with the configuration when it
accepts the start, into 7 flops behind the copy's clock gate, which a core
reset clears. A start discarded by a reset never reaches the copy, and the
next accepted start overwrites it.

The checker holds one more flop, the test-group flag. An accepted start sets
it to the pass's ``INJECT`` and the release of the queue head clears it, on
the edge at which the first group's last pixel takes its predicted sum. While
it is set, a 6-to-48 decoder of ``INJECT_BIT`` selects one bit, which an XOR
inverts on the input of the expected-sum register as that register is loaded
from the queue head. The compare, the mismatch count, the fault pulse and the
fault log are unchanged, so the self-test uses the same path as a real fault
and the same latency. ``INJECT_BIT`` values 48 to 63 decode to no bit.

The new snapshot flops cross to the core clock exactly as the five
configuration snapshots do: they are held from the ``START`` write until the
acknowledge, and the copy loads only when the synchronized request is seen.
The crossings' entry for the start snapshot lists them with the others.

Scan and timing
~~~~~~~~~~~~~~~

The 15 new flops are scan flops like every other. The 7 snapshot flops join
a fabric chain and the 8 core flops a core chain, each beside a flop on the
same leaf clock net, so no chain crosses a domain and each grows by a few
flops, well under 1,000. The XOR adds one gate to the path from the queue
head through the 4-to-1 pixel select into the expected-sum register, a path
inside the spine. The copied fields are static through a pass but are timed
in one cycle like every other path, with no exception, and their nets run from
the host by the SRAM band to the spine, up to about 300 µm, so they are
buffered by the ECO's repair. The snapshot flops take ``ahb_hwdata`` within
the AHB-Lite input budget but straight from the input buffer, without the
write select that the configuration registers have, so they need delay cells
for hold at the fast corner.

ECO
~~~

The patched RTL is synthesized with the release's own script. The stage then
simulates the routed 1.0 netlist and the new netlist on the same random
values of every register output, input port and macro output, in 8,192 lanes
at once, and compares the functional inputs of every register, clock gate and
macro (data and enables, with the scan pins left out, since the routed flops
are scan flops and the new ones are not) and every output port. Where an input
differs, or a register is new, the new netlist's fan-in cone is copied into
the routed database down to nets whose values equal a routed net. A value that
is 1 or 0 in fewer than 16 lanes matches nothing, so that a rare value such as
a decoder output cannot take a routed net that is always 0. Where the new input
equals the old one inverted under a condition that the new netlist forms on a
net of its own, one XOR on the old input net takes the place of the cone, so
that every released gate and hold cell of that path stays. For the 48 bits of
the expected-sum register this is the whole change, and the patch removes no
released cell.

New flops are scan flops on the leaf clock net and scan enable of the nearest
released register of their clock, and join its chain just ahead of it, never
next to a synchronizer's stage. New cells are placed at the mean of the cells
that they share a net with and legalized with every released cell locked.
Repair then sizes and buffers the new logic for slew, load and setup, with
every released cell and every net that the patch left as it was held, and a
released cell that repair shifts goes back to its place. Delay cells go in
front of each endpoint of the patch whose hold slack at either corner, on the
released parasitics and estimates for the changed nets, lies under the margin
plus 10 ps for routing. The wires of every net whose pins changed are removed,
those nets are routed globally, and the flow's own steps route them in
detail, fill and extract.

The sign-off of the ECO holds the ports, pins, outline, placement and clock
tree of the released top, with the 15 new flops listed as new sinks of the
tree, and has its own goals of no moved cell and at most 400 added. Its
equivalence check proves the ECO's netlist equal to the resynthesized RTL,
which also covers the random matching.

Release 1.2: top respin
-----------------------

Release 1.2 lays the top out again from its sources, with the self-test of
release 1.1 in its RTL, model and testbench. The tile is that of release 1.0,
with the same sources, settings and layout. The top keeps the abstract of
release 1.1 (ports, pin shapes, pin order and outline), so the block drops
into the same slot: its floorplan takes every signal pin's layer, shape and
place from the release 1.1 layout, which make builds from that release's
commit in a worktree of the build folder. Tile and SRAM places, the power
grid and the bumps are unchanged.

Clock budget
~~~~~~~~~~~~

Three figures are tied together at the top: the arrival of the registers that
take the input ports, the SRAMs' lead, and the core clock's spread across the
hierarchy. Every input port has a minimum delay of 0 from the mean register
arrival, taken with the early derate, and the register that takes it is timed
with the late derate. At the fast corner the two derates alone part by about
0.1 × 255 ps, so a port register clocked at the mean needs about 20 ps of
path delay, one delay cell, unless it is clocked ahead of the mean. The load
port's 540 entry registers are also the launching registers of all nine
SRAMs, whose clock pins the tree step hangs 40 ps at the slow corner ahead of
the median launching register. Moving the entry registers E ps earlier
therefore moves the SRAMs by E as well, and

   spread = (latest register − median launching register) + lead + tap error + E

On the layout of the release (flat timing at SS on the flow's own
extraction) the registers of both levels arrive between 415.8 and 451.8 ps,
the entry registers at 434.0 ps, the mean of the top's registers, and the
SRAMs between 386.6 and 414.4 ps. The first term is 17.8 ps, the earliest
SRAM's lead 47.1 ps, and the spread 65.2 ps. On sign-off's extraction, which
reads some clock leaves slower, the spread is 72.3 ps. Against release 1.1's
91.6 ps that leaves about 19 ps at SS, which is E = 19 ps at the slow corner
and about 11 ps at the fast one, short of the 20 ps that the port hold
needs. The tree step already stops an SRAM
that would lie more than 90 ps before the latest register, and the spread
limit of the specification is 100 ps.

The budget is therefore spent as follows:

===============================  ==========================================
Item                             Release 1.2
===============================  ==========================================
port registers                   at the tree's balance (E = 0); each input
                                 port bit pays its hold with delay cells
SRAM lead                        40 ps at SS from the median launching
                                 register, as in 1.0 and 1.1
spread across the hierarchy      no more than 91.6 ps at SS, which the flat
                                 timing holds on sign-off's extraction beside
                                 the specification's 100 ps
hold margin of the flow          12 ps, padded only at ends under it
===============================  ==========================================

Clocking the entry registers early would save most of the port delay cells
(about 1,100 of the 1.2 layout's hold cells end at the entry registers), but
the SRAMs' lead or the spread would pay for it. Release 1.2 keeps the lead
and the spread and lowers the hold cells elsewhere: the flow's hold repair
pads only the ends whose slack is under its margin, and no longer the ends
that meet it.

Layout
~~~~~~

The settings that the tile does not share are kept apart from the tile's, so
the tile's settings file stays as released. The top's signal wires are
estimated as M6 and M7, the layers of the long buses between the SRAM band
and the spine and of the link. The link's stages stand at one and two thirds
of the width, as the floorplan above plans them. Placement keeps only the
buffering of its later timing pass, made on a spread placement. Setup repair
aims at 70 ps at the slow corner, and hold repair at 12 ps at both corners,
padding only the ends under that margin. Once routed, the top is extracted by
sign-off's own extractor, and a last hold repair pads the ends under 4 ps on
those parasitics, with every routed cell held and only the nets that it splits
routed again, since the flow's own extraction reads some clock leaves up to
19 ps faster than sign-off's.

Spare cells
~~~~~~~~~~~

About 1% of the top's own cells are spares for metal-only changes, in four
clusters beside the logic most likely to change: the checker, the host, the
sequencer and the output stream. Each cluster is placed by a query of its
module's placed cells (their median place) and holds 16 inverters, 10 NAND2,
10 NOR2, 8 XOR2, 8 AO22 (the kit has no 2:1 mux; an AO22 with a spare
inverter serves as one) and 10 scan flops, with one tie cell for every six
spares. Gate inputs and flop data are tied low and gate outputs are open.
The gates and ties are held against repair. The flops are not: they take their
clock's net, so that the tree builder clocks them, and the scan enable, so
that the chains stitch them like every other flop. A spare flop put into use
already sits in its clock's scan chain. The checker, sequencer and output
clusters hold core-clock flops; the host's holds 8 fabric-clock flops and 2
core-clock flops. The integration notes list the spares' names and places.

Release 1.3: metal-only ECO
---------------------------

Release 1.3 adds the read-only register ``VERSION`` at ``0x014`` (see the
interface specification, section "Version"), so that software can tell which
release it drives and whether ``CTRL.INJECT`` exists. It is made in metal
alone on the spare cells of the routed release 1.2 top: no cell is added,
removed, moved or resized, and the tile, the abstract, the power grid, the
clock tree and the scan chains are those of release 1.2. The sources and
scripts of release 1.2 stay as they are, so make rebuilds its top; the RTL and
testbench change is the patch ``eco/version.patch``, which make applies to a
copy of the sources.

Difference
~~~~~~~~~~

A word read of ``VERSION`` that answers OKAY is a transfer to the slave
(selected, ``htrans[1]``, ready, the slave's own ``hreadyout``) out of
fabric reset, with ``hsize`` 2, no write and ``haddr[11:0]`` = ``0x014``: 21
literals of the AHB inputs and two registers. It changes five registers'
next state, found by a proof of release 1.2's synthesized netlist against the
changed sources, and each of them is turned over exactly on such a read:
``hreadyout`` and ``hresp`` answer OKAY instead of ERROR, and ``hrdata`` bits
0, 1 and 8 read 1 instead of 0. The read occurs in about one random input
pattern in two million, so it is taken from the change itself
(``eco/version.json``), and the whole edit is proved against the changed
sources before it is routed. A stage that finds no difference stops.

Mapping
~~~~~~~

The read term is built on the host cluster's spares from the nets that are
already there: the slave's transfer decode, its address and reset decode
and the pair ``haddr[3:2]`` cover 14 literals, and the port buffers' outputs
give the other seven, never the port nets themselves, which stay held. Two
NAND2 and NOR2 layers and an inverter give the read and its complement.

``hreadyout`` and ``hresp`` sit at the end of the fabric clock's longest
path (about 120 ps of slack at SS before the change), and a gate at their
inputs would cost it most of that. Both are mended instead on the slave's
error decode, two gates ahead of the registers, which the read clears by one
NAND2. ``hrdata[8]`` is mended one gate ahead by an AO22. Each of the minor
number's four low bits gets an XOR2 at its register's input, whose other
input is the read for a 1 (bits 0 and 1) or a tie-low net for a 0 (bits 2
and 3). A later change sets a minor number up to 15 by moving those inputs
alone; the major number (bit 8) is fixed.

===========  =====  =====  ===========  ====
Kind         Host   Used   Left         Kept
===========  =====  =====  ===========  ====
INV          16     1      15           8
NAND2        10     5      5            5
NOR2         10     5      5            5
XOR2         8      4      4            4
AO22         8      1      7            4
tie-low      11     0      11           n/a
scan flop    10     0      10           n/a
===========  =====  =====  ===========  ====

At least half of each kind stays for later changes. 39 nets change their
pins: the 16 new outputs, the reused nets that gain a load, the old inputs of
the changed registers and the six tie nets that the spares leave, against a
bound of 100. The hold against repair is lifted for the edit alone on the 16
spares used and those tie nets, and set back afterwards.

Routing
~~~~~~~

Only the changed nets are routed, on M2 and M3, with every cell where it was
and every other wire held as it was. The router's last pass then mends the
few corner and end-of-line markers that the new wires leave against the
held ones, and the nets that it moves are listed against release 1.2. The
changed nets lose their old wires, some of which reached M4 and M5, so
those masks change as well (see the run record).

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is release 1.3's function laid out again at both levels
for a core clock of 833.33 ps at SS, 0.63 V and 100 °C, in the same slot of
the SoC as release 1.3. Its levels are ``mxu_tile_1200`` and ``mxu_1200``,
built from the modules ``mxu_tile`` and ``mxu`` with release 1.3's
``VERSION`` register in the sources. The fabric clock, the 10 ns shift
clocks, the clock uncertainties, the port budgets in picoseconds and every
other limit are those of the 1.125 GHz grade. The SRAMs' power for the drop
analysis scales with the clock (4.27, 2.67 and 1.60 mW). Releases 1.0 to 1.3
at 1.125 GHz are built from their own commits.

Each constraints file sets the functional core period once
(``functional_core_period``). The tiles' outside share, the scan budgets and
the crossings' bound follow from it; the budgets of the top's ports do not.

Budgets at 833.33 ps
~~~~~~~~~~~~~~~~~~~~

The figures of `Timing budgets`_ are used again. A core-clock path of the
top that ends or starts at a port with a budget, or that has the whole
cycle, loses 55.6 ps against the 1.125 GHz grade, since the port budgets
keep their values in picoseconds. A scan port loses 38.9 ps, since its 30%
share shrinks with the period, and a path inside a tile from or to its pins
loses 44.4 ps. The fabric clock's paths lose nothing.

===========================================  ======  ==================================================
Path                                         Cycles  Budget and derivation
===========================================  ======  ==================================================
``out_ready`` to the farthest stall replica  1       833.33 − 356 input delay − 27 − 35 setup = 415 ps,
                                                     395 ps after derate, for about 292 µm. Unbuffered
                                                     M7 of that length adds 60 ps.
stall replica to the tiles' clock gates      1       833.33 − 27 − 110 − 65 setup − 50 for the clock
                                                     gates' earlier clock = 581 ps, 553 ps after
                                                     derate. The tile's own share, 80% of the period
                                                     less the same terms, leaves about 500 ps after
                                                     derate for its buffer tree.
SRAM to read register                        1       240 + 35 + 27 = 302 ps of 833.33, with the read
                                                     register beside the SRAM
read register to tile port register          1       about 200 µm of M7 (28 ps unbuffered) within
                                                     630 ps after clock-to-output, setup and derate
address register to SRAM                     1       50 ps setup behind the copy multiplexer, with the
                                                     SRAM clocked 40 ps ahead for the 50 ps hold
load port inputs to the entry registers      1       400 ps outside, leaving 833.33 − 400 − 27 − 35
                                                     = 371 ps for the input buffer and wire to the
                                                     entry registers at the SRAM band
broadcast to the eight tiles' inputs         1       at most 112 µm (18 ps of M4) and a fanout of 8,
                                                     within about 607 ps after clock-to-output, the
                                                     tile's pin-to-register delay and setup, and
                                                     derate
link input, stage to stage, output           1 each  on the fabric clock, unchanged: 664, 1,471 and
                                                     673 ps for about 77 µm each
clock crossings                              —       bounded by 833.33 ps, the functional core period
MAC multiply, accumulate                     1 each  the clock-setting paths of the tile
===========================================  ======  ==================================================

The tile's constraints give the outside 20% of 833.33 ps (166.7 ps) at every
functional port and 30% (250 ps) at the scan ports. The tile keeps
833.33 − 166.7 − 27 = 640 ps from an input pin to its register and from its
output register to a pin, and ``stall`` keeps about 500 ps to the clock
gates' enables (see *Tile port budgets*). The top spends about 150 ps outside
a tile input, so the share leaves 16.7 ps of margin where the 1.125 GHz grade
left 28 ps. The share is kept at 20% all the same, because it bounds the
tile's own paths as well. The stall path is judged whole by the flat timing,
since the top's part of it measured 247 ps in release 1.3 (the replica for
tile 4 stands about 167 µm from that tile's pin), over its 167 ps share.

The top's drop scales with its power. Release 1.3 dropped 1.23% at
134.55 mW, and the grade's tiles (8.33 mW each against 7.62) and SRAMs
(6.7% more) bring the top to about 145 mW, so about 1.32% is expected
against the top's 1.5%. The 1.125 GHz grade's aim of 1.3% is not kept.

Floorplan and abstract
~~~~~~~~~~~~~~~~~~~~~~

The tile takes the 1.125 GHz grade's outline (45.79 x 89.64 µm) as a fixed
input. That outline was sized at 58% from release 1.0's synthesis. The
grade's synthesis reads the faster clock and grows, so sizing the tile from
it would widen the top by about 4 µm and miss the die area. The grade keeps
its standard-cell area within 5% of release 1.0's 2,330.6 µm² in the same
outline, with threshold swaps ahead of upsizing, which allows up to 64.1%
of the core. Utilization is reported as measured. The tile keeps release
1.0's pins: its floorplan reads every signal pin's layer, shape and place
from the release 1.0 tile that the release 1.1 build holds, and sign-off's
frozen check compares the grade's tile with it.

The top keeps the abstract of releases 1.1 to 1.3 (ports, pin shapes, pin
order and outline). Its floorplan takes every signal pin from the release 1.1
top, which make builds from that release's commit, and sign-off's frozen
check compares the grade's top with it. The tiles, SRAMs, grid and bumps stay
where the 1.125 GHz grade put them. Placement, clock trees, scan chains and
spare cells are laid out again, and each spare cluster is centred where
release 1.2's placement put it.

Release 1.3.1 at 1.2 GHz: power recovery in the tile
----------------------------------------------------

Release 1.3.1 at 1.2 GHz lays the tile out again for less power, with the
function, programming model, levels, outline, pins and grid of the grade.
``VERSION`` reads 0x0000_0103 as before; the revision is told apart by its
tile's layout and hand-off views. The top keeps the grade's layout. It is
laid out on the views of the grade's tile (run 49), which make builds from
the grade's release commit, and then reads the revised tile's layout, views
and power. The tile's power is that of sign-off's workload (``test=workload``,
seed 2) at TT and 833.33 ps, at the first tile of the top's testbench.

Where the tile's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown of run 49 (``make power-breakdown``, the tables in the run
record) divides its 8.49 mW by unit as follows. Each unit holds its
registers, the logic in front of them and the clock buffers below their
gates.

=====================================  ========  ======================================================
Unit                                   mW        Of which
=====================================  ========  ======================================================
multipliers with product registers     4.32      2.78 logic (0.74 of it repair buffers), 1.20 registers
accumulators                           3.11      1.30 adders, which also feed the shadow registers, 1.30
                                                 registers, 0.50 clock buffers
input and weight registers             0.39
requantizer, drain, configuration      0.26
shadow registers                       0.13      their inputs follow the sums in every cycle
clock tree above the gates             0.19
ports, reset, flags and scan           0.11
total                                  8.49
=====================================  ========  ======================================================

Across the units, the clock network (206 buffers, 75 of them BUFx12 and 110
BUFx8, and 40 gates) draws 1.18 mW, the 720 repair buffers 0.80 mW and the
1,194 cells at SLVT 1.07 mW.

A register group's clock runs in the cycles in which its gate opens, and its
word changes in some of them (``make register-activity``, the first tile
through the workload's passes, 8,421 cycles). The array's input, product and
accumulator banks clock in 97.3% of the cycles and take a new word in every
one of them. Only two groups clock while they hold. The control flags
(24 bits, 0.08 mW) clock in every cycle and change in 1.6% of them, since
they carry the pipeline's bubbles, so a gate for them would have to open on
every valid flag. The shift register (5 bits, 0.02 mW) takes ``cfg_shift``
in every cycle, as the interface gives it no strobe. Within the
accumulators, one word's upper byte changes in 6.9% of its clocked cycles,
so a gate of its own would save up to about 0.3 mW. Its enable, the carry out
of the lower 16 bits against the product's sign, comes late in the adder,
and a clock gate is clocked about 100 ps ahead of its registers, which the
accumulator group's 47 ps of slack cannot give. The revision therefore
changes no RTL, and the levers are the mapping, the sizing and thresholds,
and the clock tree.

Budget
~~~~~~

The target is 8.07 mW, 0.42 mW below run 49.

=====================================  =========  ===================================================
Lever                                  Expected   Basis
=====================================  =========  ===================================================
mapping for power at the workload's    0.25 mW    about 6% of the array's 4.1 mW of logic and its
activity, at the slack of the groups              repair buffers, where the groups keep 33 ps or more
placement and repair priced for the    0.10 mW    the repair buffers' 0.8 mW and the arithmetic's
workload's power                                  sizes
threshold recovery after global        0.07 mW    a third of the SLVT and LVT logic one threshold
routing                                           slower, 15% less internal power each
leaf buffers sized for their load      0.05 mW    a size step on a fifth of the 163 leaves, within
                                                  the tree's balance
RTL gating                             0          no group qualifies
total                                  0.47 mW    against the 0.42 mW needed
=====================================  =========  ===================================================

The mapping's late derate follows the path groups of run 49: every group
met 833.33 ps by 33.6 ps or more at sign-off where synthesis had aimed at
3 ps under a 10% derate, and the revision's setup target is 15 ps. The
tile's clock insertion delay to its registers stays within 5 ps of run 49's
in mean and spread at SS and FF, since the top's tree, SRAM taps and
tile-port registers are balanced to it (`Clock budget`_). A layout whose
tree comes out earlier or later is brought back by the root buffer's size
and threshold, or by one buffer ahead of the root, on the routed tile.

Testbench revision on release 1.3.1 at 1.2 GHz
----------------------------------------------

The revision strengthens the testbench and changes nothing in the design: the
RTL, both layouts and the hand-off views are those of release 1.3.1 at
1.2 GHz. The power test by which the tile's synthesis and placement price
power is taken from that release's bench, so a changed bench moves no cell.

The specification's section on the status transfer gives the core edge of
each change that the transfer carries, from a port event, and the rule that a
read sampled at the twelfth fabric edge after a change shows it. The bench
rebuilds the core-side history from the ports and holds every read of
``STATUS``, ``FAULT_COUNT`` and ``FAULT_GROUP`` to it, in every run, with
the three registers read back to back whenever the bus is free. A ninth run,
``crossings``, asserts each reset alone and both together, at their minimum
lengths, in each fabric cycle and each core cycle of a start transfer and of
a status transfer, with load and output traffic.

=====================================  ================================================================
Where                                  What runs
=====================================  ================================================================
sign-off's bench and gate-level runs   the nine runs at 833.33 ps, on the sources and on the
                                       synthesized and final netlists of each level (the tile's
                                       configuration runs the short sweep of ``crossings``)
``make crossing-ratios`` (CI)          the nine runs at 888.89 and 784.31 ps on the sources and on
                                       the synthesized netlists of both levels
``make test-crossing-ratios`` (CI)     five handshake mutants on the sources at all three periods,
                                       three of them also in the top's netlist at the periods where
                                       the bench sees them
``make crossing-ratios-final``,        the nine runs on the final netlists at 888.89 and 784.31 ps,
``make status-latency`` (sign-off)     the sources at 833.33 ps, and the latency summary of them all
``make proofs`` (sign-off)             the two handshake and checker proofs and their bad inputs
=====================================  ================================================================

Two mutants change no port in simulation: the start acceptance without its
reset term at every period, and the status acknowledge taken from the copy's
one-cycle enable at 833.33 and 888.89 ps. Checks bound to the start and
status handshakes in the sources' runs catch both. They have no netlist
counterpart, since synthesis keeps none of the names that they read.

Release 1.3.2 at 1.2 GHz: ``PENDING`` within the status transfer
------------------------------------------------------------------

The revised bench found one miss of the specification: ``PENDING`` fell up to
16.9 fabric cycles after a start's acceptance, against the 12 within which
every core-side change must reach the fabric side. The core withdrew its
acknowledge of a start only after a status transfer had carried the accepted
pass, and the fabric side held ``PENDING`` until that withdrawal had crossed
back. Release 1.3.2 makes the start handshake a plain four-phase handshake
and holds ``PENDING`` on the fabric side until the status copy that shows the
accepted pass. Nothing else changes: the tile, the levels, the programming
model and ``VERSION`` (0x0000_0103) are release 1.3.1's.

The copy that shows the pass is marked in the snapshot. The accepted pass's
fields change at core edge A+1, with ``report_pending``, so the mark is
``report_pending`` as the snapshot edge samples it: a snapshot of edge A+1
still shows the pass before it and is not marked. ``PENDING`` is therefore a
change of edge A+1 in the read rule, like the fields that it waits for. The
fabric side's wait is cleared by ``fab_handshake_rst_n``, so either reset
clears it, and ``PENDING`` never falls while the start handshake holds a
request or an acknowledge, which keeps a ``START`` written right after it
from being lost.

The change is made in metal alone on the host cluster's spares of the routed
release 1.3.1 top, as release 1.3's ``VERSION`` was made on release 1.2. The
sources, scripts and testbench of 1.3.1 stay as they are, so make rebuilds
its top, and the RTL, model and bench change is the patch
``eco/pending.patch``. The patch writes the mark and the wait as enable
registers on the free-running clocks, so that the patched synthesis maps the
same hold muxes as the spares, each with the inverter that ``SDFHx1``'s
inverted output needs. The stage takes the change from its description
(``eco/pending.json``: two flops and eleven gates on named nets), checks it
against a proof of the released synthesis against the patched sources,
counts it against the cluster by kind and the flops by clock, keeping half of
each, edits the routed top, proves the edited netlist, and routes only the
changed nets. If the spares could not make the change, it would become a
placement change with its own frozen table; they can.

=====================================  ================================================================
Where                                  What runs
=====================================  ================================================================
``make metal-final``                   the stage, its two proofs and the proof of its routed netlist
``make test-metal``                    the stage's stops, each on a bad input
``make pending-ratios``                the patched bench, with its ``pending`` run, at 833.33, 888.89
                                       and 784.31 ps on the patched sources and the change's final
                                       netlist; ``pending-ratios-rtl`` in CI
``make status-latency-pending``        the latency summary of those runs, which must show no miss;
``make test-status-latency-pending``   release 1.3.1's, which must fail on its ``PENDING`` misses
``make test-pending-mutants`` (CI)     release 1.3.1's sources (the old ``PENDING`` term) and the
                                       handshake mutants under the patched bench at their periods
sign-off (``mxu_1200_pending``)        every check on the changed top, against the frozen release
                                       1.3.1 top and the locked limits of ``mxu_1200``
=====================================  ================================================================

The wide-memory derivative folds the change into the sources, model and
testbench, so the patch, the change's description, its configuration and the
targets that apply the patch have left the current sources. The patched
bench's runs, the old term and the handshake mutants run on the sources
under ``make crossing-ratios``, ``crossing-ratios-final``,
``status-latency`` and ``test-crossing-ratios``, and the proofs under ``make
proofs``. Release 1.3.2 itself is built from its commit, 615366b.

Area recovery in the derivative's top
-------------------------------------

The derivative's first layout (run 62) held 12,371 repair buffers, hold
cells and rebuilt cells, most of them on paths with 100 ps or more of setup
slack at sign-off. Five in six of its timing buffers come from the
timing-driven global placement, which buffers nets while the cells still
heap together and keeps that buffering. The revision takes them out after
global routing, where the routes' estimate judges each one, and keeps the
sources, the synthesized netlist, the tile, the floorplan and the repair
margins as they were.

The recovery stage follows global routing. A repair buffer is tried only
where the setup slack at SS through it is at least 40 ps and its hold slack
at FF, less its own shortest delay at FF, at least the 12 ps hold margin. It
stays out only if the worst setup slack at its driver and loads keeps 40 ps,
the worst hold slack at its loads 12 ps, and every load's slew stays under
200 ps, below the cells' 320 ps limit with room for the routed wires;
otherwise it is put back where it stood. Hold repair then pads what still
misses. The 40 ps lies well above what the endpoint offsets between the
recovery's estimate and sign-off allow (15 ps plus at most 2.5 ps of
optimism under 60 ps), since a lower keep gained little and left a hold miss
on the routed layout.

The spare clusters are given the derivative's centres, so that the global
placement, which is unchanged, cannot move them.

=====================================  ================================================================
Where                                  What runs
=====================================  ================================================================
``build/mxu_wide_1200/7_recover``      the recovery stage, with its log of every buffer tried
``make measure-repairs``               the top's repair cells by origin, group, stage, slack, wires
                                       and power, from a sign-off run's extraction and power
``make setup-offsets``                 each repair stage's endpoint slacks against sign-off's
``make recovery-picture``              the final layout with the removed buffers marked
=====================================  ================================================================
