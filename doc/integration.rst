Hamal-MXU integration notes
===========================

Hamal-MXU is delivered as one hard macro ``mxu`` in ASAP7, closed for
1.125 GHz at the slow corner (SS, 0.63 V, 100 °C). It contains eight
hardened tiles and nine SRAMs and is about 230 × 331 µm at the planning tile
size. The final outline follows the first synthesis, as derived in the
*Hamal-MXU plan*, section Floorplan. The behaviour at its ports is specified
in the *Hamal-MXU interface* document. These notes cover what the SoC must
supply and what it receives.

Clocks and resets
-----------------

==============  ===============================================================
Pin             What the SoC supplies
==============  ===============================================================
``core_clk``    1.125 GHz in functional mode, 100 MHz in shift mode. The block
                was closed with 27 ps of setup and 8 ps of hold uncertainty.
``fab_clk``     600 MHz in functional mode, 100 MHz in shift mode, asynchronous
                to ``core_clk``. Closed with 50 ps of setup and 8 ps of hold
                uncertainty.
``core_rst_n``  active low, may fall at any time, held low for at least 16
                ``core_clk`` cycles and at least 8 ``fab_clk`` cycles
``fab_rst_n``   active low, with the same minimum length as ``core_rst_n``
``scan_en``     0 in functional mode, 1 while shifting
==============  ===============================================================

Both clocks must run while a reset is low, because each reset is synchronized
in both domains. Either reset can be applied alone and in any order. The
block's logic is reset from the third rising edge of its domain's clock after
the pin falls, so a port can still complete a transfer in the first two
cycles of a reset. The first normal edge is the third after the pin rises.
Load beats are accepted once ``ld_ready`` rises, and AHB-Lite accesses get
OKAY once the slave is out of reset, up to three ``fab_clk`` cycles after
``fab_rst_n`` rises.

Ports and budgets
-----------------

A budget is the part of the clock period that belongs to the SoC outside the
pin. For an input it is the latest arrival after the clock edge, and for an
output it is the time that the SoC needs after the pin before its capturing
edge. Inputs must hold for at least 0 ps after the edge. Ports were closed
with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. In shift mode each
port has 30% of the 10 ns period each way.

=============  ==========================================================  ========  ==============
Interface      Signals                                                     Clock     Budget (func)
=============  ==========================================================  ========  ==============
load port      ``ld_valid``, ``ld_ready``, ``ld_addr[10:0]``,              core      400 ps each way
               ``ld_data[255:0]``
output stream  ``out_valid``, ``out_ready``, ``out_last``,                 core      356 ps each way
               ``out_data[63:0]``
fault          ``fault``                                                   core      311 ps
AHB-Lite       ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans``,          fab       667 ps each way
               ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
               ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``,
               ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``,
               ``ahb_hrdata[31:0]``
link input     ``lnk_in_valid``, ``lnk_in_data[287:0]``                    fab       917 ps
link output    ``lnk_out_valid``, ``lnk_out_data[287:0]``                  fab       833 ps
scan           ``scan_en``, ``scan_in[41:0]``, ``scan_out[41:0]``          both      30% of 10 ns
=============  ==========================================================  ========  ==============

No path runs combinationally from an AHB-Lite input to an AHB-Lite output,
and ``ld_ready`` and ``out_valid`` come from registers.

``fault`` rises 4 ``core_clk`` cycles after the last beat of a faulted group
first appears on ``out_data`` (the beat with ``out_last`` high), and one
cycle later for each cycle in which the block's stall register is high in
between. A sink must hold a group for that long before it commits it. The
fabric link repeats its input two ``fab_clk`` cycles later, has no ready, and
drops the beats that meet a fabric reset.

Edges and pin groups
--------------------

The block uses every metal layer from M1 to M9, with M8 and M9 for its power
mesh, and no SoC wire can cross it. This is why the fabric link runs through
the block.

=====  =================================================  =======================================
Edge   Pins                                               Place
=====  =================================================  =======================================
north  ``core_clk``, ``core_rst_n``, ``out_*``,           centre
       ``fault``
north  ``ahb_*``, ``fab_clk``, ``fab_rst_n``              west of the centre
north  ``ld_*``                                           across the SRAM band
north  ``scan_*``                                         both ends
west   ``lnk_in_*``                                       within the spine, 106 to 141 µm from the
                                                          south edge at the planning size
east   ``lnk_out_*``                                      same height as ``lnk_in_*``
south  none
=====  =================================================  =======================================

North-edge pins lie on M5, and the link's pins on M4. The exact pin positions
are in the block's LEF.

Power
-----

The block's power mesh on M8 and M9 is fed at a bump array on M9, and the SoC
connects its supply there. Static IR drop inside the block is limited to 2%
per rail, 0.5% in the tiles and 1.5% at the top. The SoC's own drop up to the
bumps is outside that share. The block's power is measured on the sustained
workload of the testbench, and its SRAM part uses the specification's
estimates of 4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per 256x32 SRAM.

Scan
----

The block has 42 mux-D chains, each in one clock domain and with at most
1,000 flops. Chains 0 to 39 shift on ``core_clk`` (chain 4t + c is chain c of
tile t, and 32 to 39 are the top's), and chains 40 and 41 shift on
``fab_clk``. Both clocks run at 100 MHz while ``scan_en`` is high. The chain
lengths follow from the stitched netlist.

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/``,
and runs the flow first where the routed databases are missing.

=========  ==================================================================
View       Contents
=========  ==================================================================
GDS        ``mxu`` with the tiles and standard cells merged (the SRAMs are
           abstracts), and ``mxu_tile``
LEF        abstracts of ``mxu`` and ``mxu_tile`` with their pins and
           obstructions
Liberty    timing models of ``mxu`` and ``mxu_tile`` at SS, TT and FF, each
           written in a session of its own without port drivers. The top's
           model leaves out the bounds of its clock-domain crossings, so its
           arcs between the clocks are tighter than the constraints.
netlist    Verilog of ``mxu`` and ``mxu_tile`` after routing, scan stitched
SPEF       parasitics of both levels (ASAP7 has one set of RC rules)
SDC        constraints of both levels, with the mode from ``SIGNOFF_MODE``
           (``func`` or ``shift``)
=========  ==================================================================

A flat timing report of the stall and broadcast paths at both corners comes
with the views.

The SRAMs have typical timing views only. They carry a 10% derate in all
analyses, and the block's timing figures and Liberty arcs that rest on them,
as well as the power and IR-drop figures that use the specification's SRAM
powers, are estimates.
