Cells of mxu by origin
======================

Written by ``make count-cells`` (``flow/count_cells.tcl``) from the layout ``build/release-1.1/mxu_inject/final.odb`` and the synthesis ``build/release-1.1/mxu/synth.v`` and ``build/release-1.1/mxu_inject/synth.v``.
The ECO's cells are those listed in ``build/release-1.1/mxu_inject/eco_cells.txt`` (298).

Cells by origin
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - Origin
     - Cells
     - Area (µm²)
   * - macros
     - tiles
     - 8
     - 32838.4
   * - macros
     - SRAMs
     - 9
     - 8778.0
   * - synthesized logic
     - registers
     - 6,543
     - 2460.3
   * - synthesized logic
     - clock gates (ICG)
     - 62
     - 17.2
   * - synthesized logic
     - ties
     - 0
     - 0.0
   * - synthesized logic
     - other logic
     - 11,927
     - 1097.6
   * - ECO logic
     - registers
     - 15
     - 5.5
   * - ECO logic
     - other logic
     - 136
     - 15.2
   * - logic rebuilt by repair
     - remap, clone, split
     - 198
     - 20.5
   * - clock tree
     - tree buffers and loads
     - 567
     - 91.0
   * - clock tree
     - SRAM clock taps
     - 28
     - 6.5
   * - hold cells
     - hold repair (hold)
     - 3,504
     - 221.8
   * - hold cells
     - ECO delay cells
     - 14
     - 1.0
   * - repair buffers
     - rebuffer
     - 10,830
     - 1053.4
   * - repair buffers
     - load
     - 774
     - 85.7
   * - repair buffers
     - max
     - 345
     - 37.4
   * - repair buffers
     - wire
     - 0
     - 0.0
   * - repair buffers
     - split
     - 0
     - 0.0
   * - repair buffers
     - input
     - 311
     - 23.3
   * - repair buffers
     - output
     - 433
     - 37.9
   * - repair buffers
     - ECO load
     - 133
     - 15.1
   * - spares
     - gates and flops
     - 0
     - 0.0
   * - spares
     - their tie cells
     - 0
     - 0.0
   * - ties
     - added by the tools
     - 0
     - 0.0
   * - physical
     - taps (TAPCELL)
     - 7,566
     - 220.6
   * - physical
     - fill (FILLER)
     - 395,777
     - 11365.1
   * - physical
     - decap (DECAP)
     - 0
     - 0.0
   * - 
     - the top's own cells (all but macros and physical cells)
     - 35,820
     - 5189.3
   * - 
     - all instances
     - 439,180
     - 

Repair buffers by bus
---------------------

Each buffer's chain is followed back to the pin that drives it and forward to its loads. A chain that only joins scan inputs counts as the scan chains, and one between logic cells is named by the registers or macros that its cone feeds.

.. list-table::
   :header-rows: 1

   * - Bus
     - Source
     - Buffers
   * - ``lnk_out_data``
     - output port
     - 1,515
   * - ``scan_en``
     - input port
     - 883
   * - ``u_weight_path.weight_spine``
     - register
     - 694
   * - ``u_wbuf_0.u_macro/wd_in``
     - logic to sram
     - 548
   * - ``lnk_in_data``
     - input port
     - 449
   * - ``u_wbuf_1.u_macro/wd_in``
     - logic to sram
     - 439
   * - ``scan_out``
     - output port
     - 269
   * - ``u_wbuf_3.u_macro/wd_in``
     - logic to sram
     - 257
   * - ``ld_data``
     - input port
     - 256
   * - ``u_tile_port_6.wt_data``
     - register
     - 252
   * - ``u_feeder.bc_act``
     - register
     - 251
   * - ``u_predictor.sum``
     - logic to register
     - 239
   * - ``u_out.out_data``
     - logic to register
     - 237
   * - ``u_weight_path.weight_read_word``
     - register
     - 201
   * - ``scan_in``
     - input port
     - 197
   * - ``u_tile_port_7.wt_data``
     - logic to register
     - 195
   * - ``out_data``
     - output port
     - 173
   * - ``u_tile_port_2.wt_data``
     - register
     - 167
   * - ``u_tile_port_5.wt_data``
     - register
     - 163
   * - ``u_abuf_1.u_macro/wd_in``
     - logic to sram
     - 160
   * - ``u_abuf_2.u_macro/wd_in``
     - logic to sram
     - 148
   * - ``u_checker.expected``
     - logic to register
     - 146
   * - ``u_abuf_3.u_macro/wd_in``
     - logic to sram
     - 145
   * - ``u_tile_port_4.wt_data``
     - register
     - 128
   * - ``u_predictor.weight_sum``
     - register
     - 125
   * - 266 other buses
     - 
     - 4,589
   * - all repair buffers
     - 
     - 12,826

Repair buffers by region
------------------------

The regions are read from the macros' places: the band north of the north tiles, the two tile rows with their channels and edges, and the spine between the rows.

.. list-table::
   :header-rows: 1

   * - Region
     - rebuffer
     - load
     - max
     - input
     - output
     - ECO load
     - All
   * - SRAM band
     - 4,550
     - 400
     - 177
     - 295
     - 144
     - 80
     - 5,646
   * - north row, west edge
     - 270
     - 24
     - 31
     - 0
     - 0
     - 0
     - 325
   * - north channel 0/1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - north channel 1/2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - north channel 2/3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - north row, east edge
     - 236
     - 15
     - 24
     - 0
     - 1
     - 0
     - 276
   * - spine
     - 5,774
     - 335
     - 113
     - 16
     - 288
     - 53
     - 6,579
   * - south row, west edge
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - south channel 0/1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - south channel 1/2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - south channel 2/3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - south row, east edge
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - south edge
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Hold cells by what they serve
-----------------------------

Hold cells are those of hold repair and the ECO's delay cells. Each is traced forward through buffers and delay cells to the pins where its chain ends. A cell that serves several kinds counts under each (48 do). The other pins are 126 logic inputs.

.. list-table::
   :header-rows: 1

   * - Pins served
     - Hold cells
     - End pins
   * - scan inputs (SI) of the top's flops
     - 550
     - 550
   * - data inputs (D) of the top's flops
     - 2,844
     - 3,633
   * - SRAM inputs
     - 86
     - 212
   * - tile inputs
     - 0
     - 0
   * - other pins
     - 109
     - 126
   * - all hold cells
     - 3,518
     - 

Power by group
--------------

Power at the run's corner under its workload, from ``/var/cache/hamal-rel11-build/signoff/mxu_inject/power/instances.tsv`` and ``/var/cache/hamal-rel11-build/signoff/mxu_inject/report.json`` (134.715 mW in all). The sign-off adds the power that its configuration states for each macro (1.5 mW for each fakeram7_256x32, 4.0 mW for each fakeram_256x128, 2.5 mW for each fakeram_256x64, 7.62 mW for each mxu_tile) to what the Liberty views give. So the tiles count 60.960 mW (8 tiles, 0.000 mW from their views), and the SRAMs 56.212 mW (28.712 mW from their views and 27.500 mW stated for the 9 SRAMs).

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - % of total
   * - clock network (tree, taps, clock gates)
     - 3.439
     - 2.6
   * - registers
     - 6.650
     - 4.9
   * - combinational (synthesized, ECO and rebuilt logic, ties)
     - 1.933
     - 1.4
   * - repair buffers
     - 5.085
     - 3.8
   * - hold cells
     - 0.435
     - 0.3
   * - spares
     - 0.000
     - 0.0
   * - taps and fill
     - 0.000
     - 0.0
   * - tiles
     - 60.960
     - 45.3
   * - SRAMs
     - 56.212
     - 41.7
   * - the top's own share (total less tiles and SRAMs)
     - 17.543
     - 13.0
   * - all groups
     - 134.715
     - 100.0

.. list-table::
   :header-rows: 1

   * - Check
     - Groups
     - Run's figure
     - Verdict
   * - internal, switching and leakage of every instance against the run's
     - 46.255
     - 46.255
     - pass
   * - the top's own groups against the run's clock, sequential and combinational
     - 17.543
     - 17.543
     - pass
   * - tiles and SRAMs against the run's macro power
     - 117.172
     - 117.172
     - pass
   * - all groups against the run's total
     - 134.715
     - 134.715
     - pass

