Cells of mxu by origin
======================

Written by ``make count-cells`` (``flow/count_cells.tcl``) from the layout ``build/mxu/final.odb`` and the synthesis ``build/mxu/synth.v``.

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
     - 6,558
     - 2460.0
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
     - 11,766
     - 1083.3
   * - logic rebuilt by repair
     - remap, clone, split
     - 719
     - 73.4
   * - clock tree
     - tree buffers and loads
     - 599
     - 94.3
   * - clock tree
     - SRAM clock taps
     - 30
     - 7.0
   * - hold cells
     - hold repair (hold)
     - 1,680
     - 118.0
   * - repair buffers
     - rebuffer
     - 8,191
     - 782.4
   * - repair buffers
     - load
     - 913
     - 91.8
   * - repair buffers
     - max
     - 297
     - 44.8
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
     - 299
     - 21.1
   * - repair buffers
     - output
     - 433
     - 37.6
   * - spares
     - gates and flops
     - 248
     - 34.2
   * - spares
     - their tie cells
     - 44
     - 1.9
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
     - 405,981
     - 11687.3
   * - physical
     - decap (DECAP)
     - 0
     - 0.0
   * - 
     - the top's own cells (all but macros and physical cells)
     - 31,839
     - 4867.1
   * - 
     - all instances
     - 445,403
     - 

Repair buffers by bus
---------------------

Each buffer's chain is followed back to the pin that drives it and forward to its loads. A chain that only joins scan inputs counts as the scan chains, and one between logic cells is named by the registers or macros that its cone feeds.

.. list-table::
   :header-rows: 1

   * - Bus
     - Source
     - Buffers
   * - ``scan_en``
     - input port
     - 715
   * - ``lnk_out_data``
     - output port
     - 576
   * - ``u_link.u_stage_1.out_data``
     - register
     - 471
   * - ``lnk_in_data``
     - input port
     - 413
   * - ``u_wbuf_1.u_macro/wd_in``
     - logic to sram
     - 367
   * - ``u_wbuf_0.u_macro/wd_in``
     - logic to sram
     - 355
   * - ``u_wbuf_3.u_macro/wd_in``
     - logic to sram
     - 275
   * - ``ld_data``
     - input port
     - 256
   * - ``u_feeder.bc_act``
     - register
     - 251
   * - ``u_link.u_stage_2.out_data``
     - register
     - 236
   * - ``u_predictor.sum``
     - logic to register
     - 233
   * - ``u_weight_path.weight_spine``
     - register
     - 227
   * - ``scan_out``
     - output port
     - 223
   * - ``u_wbuf_0.u_macro/rd_out``
     - sram
     - 223
   * - ``scan_in``
     - input port
     - 189
   * - ``u_out.out_data``
     - logic to register
     - 172
   * - ``u_tile_port_2.wt_data``
     - register
     - 171
   * - ``u_wbuf_2.u_macro/wd_in``
     - logic to sram
     - 156
   * - ``u_abuf_1.u_macro/wd_in``
     - logic to sram
     - 151
   * - ``u_tile_port_1.wt_data``
     - register
     - 146
   * - ``u_abuf_0.u_macro/wd_in``
     - logic to sram
     - 144
   * - ``u_wbuf_2.u_macro/rd_out``
     - sram
     - 133
   * - ``u_abuf_3.u_macro/wd_in``
     - logic to sram
     - 129
   * - ``u_predictor.weight_sum``
     - register
     - 128
   * - ``u_wbuf_1.u_macro/rd_out``
     - sram
     - 116
   * - 221 other buses
     - 
     - 3,677
   * - all repair buffers
     - 
     - 10,133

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
     - All
   * - SRAM band
     - 3,451
     - 388
     - 110
     - 299
     - 144
     - 4,392
   * - north row, west edge
     - 199
     - 69
     - 104
     - 0
     - 0
     - 372
   * - north channel 0/1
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
   * - north channel 2/3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - north row, east edge
     - 179
     - 57
     - 56
     - 0
     - 1
     - 293
   * - spine
     - 4,362
     - 399
     - 27
     - 0
     - 288
     - 5,076
   * - south row, west edge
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
   * - south channel 1/2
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
   * - south row, east edge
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

Hold cells by what they serve
-----------------------------

Hold cells are those of hold repair and the ECO's delay cells. Each is traced forward through buffers and delay cells to the pins where its chain ends. A cell that serves several kinds counts under each (8 do). The other pins are 32 logic inputs.

.. list-table::
   :header-rows: 1

   * - Pins served
     - Hold cells
     - End pins
   * - scan inputs (SI) of the top's flops
     - 314
     - 314
   * - data inputs (D) of the top's flops
     - 1,352
     - 1,875
   * - SRAM inputs
     - 1
     - 1
   * - tile inputs
     - 0
     - 0
   * - other pins
     - 21
     - 32
   * - all hold cells
     - 1,680
     - 

Power by group
--------------

Power at the run's corner under its workload, from ``build/signoff/mxu/power/instances.tsv`` and ``build/signoff/mxu/report.json`` (134.549 mW in all). The sign-off adds the power that its configuration states for each macro (1.5 mW for each fakeram7_256x32, 4.0 mW for each fakeram_256x128, 2.5 mW for each fakeram_256x64, 7.62 mW for each mxu_tile) to what the Liberty views give. So the tiles count 60.960 mW (8 tiles, 0.000 mW from their views), and the SRAMs 56.272 mW (28.772 mW from their views and 27.500 mW stated for the 9 SRAMs).

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - % of total
   * - clock network (tree, taps, clock gates)
     - 3.578
     - 2.7
   * - registers
     - 6.657
     - 4.9
   * - combinational (synthesized, ECO and rebuilt logic, ties)
     - 1.996
     - 1.5
   * - repair buffers
     - 4.753
     - 3.5
   * - hold cells
     - 0.282
     - 0.2
   * - spares
     - 0.049
     - 0.0
   * - taps and fill
     - 0.000
     - 0.0
   * - tiles
     - 60.960
     - 45.3
   * - SRAMs
     - 56.272
     - 41.8
   * - the top's own share (total less tiles and SRAMs)
     - 17.317
     - 12.9
   * - all groups
     - 134.549
     - 100.0

.. list-table::
   :header-rows: 1

   * - Check
     - Groups
     - Run's figure
     - Verdict
   * - internal, switching and leakage of every instance against the run's
     - 46.089
     - 46.089
     - pass
   * - the top's own groups against the run's clock, sequential and combinational
     - 17.317
     - 17.317
     - pass
   * - tiles and SRAMs against the run's macro power
     - 117.232
     - 117.232
     - pass
   * - all groups against the run's total
     - 134.549
     - 134.549
     - pass

Spare cells
-----------

Each spare's lower left corner in the layout. Their inputs are tied low and the gates' outputs are open.

.. list-table::
   :header-rows: 1

   * - Name
     - Cell
     - x (µm)
     - y (µm)
   * - ``spare_checker_flop_0``
     - SDFHx1_ASAP7_75t_R
     - 106.758
     - 101.520
   * - ``spare_checker_flop_1``
     - SDFHx1_ASAP7_75t_R
     - 112.266
     - 103.680
   * - ``spare_checker_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 108.648
     - 104.760
   * - ``spare_checker_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 108.972
     - 105.300
   * - ``spare_checker_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 108.810
     - 106.650
   * - ``spare_checker_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 108.540
     - 108.270
   * - ``spare_checker_flop_6``
     - SDFHx1_ASAP7_75t_R
     - 108.594
     - 109.080
   * - ``spare_checker_flop_7``
     - SDFHx1_ASAP7_75t_R
     - 108.648
     - 110.160
   * - ``spare_checker_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 108.864
     - 110.970
   * - ``spare_checker_flop_9``
     - SDFHx1_ASAP7_75t_R
     - 110.916
     - 112.320
   * - ``spare_checker_inv_0``
     - INVx1_ASAP7_75t_R
     - 109.242
     - 100.980
   * - ``spare_checker_inv_1``
     - INVx1_ASAP7_75t_R
     - 107.676
     - 102.870
   * - ``spare_checker_inv_2``
     - INVx1_ASAP7_75t_R
     - 109.188
     - 104.490
   * - ``spare_checker_inv_3``
     - INVx1_ASAP7_75t_R
     - 112.968
     - 105.300
   * - ``spare_checker_inv_4``
     - INVx1_ASAP7_75t_R
     - 105.462
     - 106.920
   * - ``spare_checker_inv_5``
     - INVx1_ASAP7_75t_R
     - 115.128
     - 106.920
   * - ``spare_checker_inv_6``
     - INVx1_ASAP7_75t_R
     - 104.328
     - 108.540
   * - ``spare_checker_inv_7``
     - INVx1_ASAP7_75t_R
     - 113.994
     - 109.890
   * - ``spare_checker_inv_8``
     - INVx1_ASAP7_75t_R
     - 104.652
     - 111.510
   * - ``spare_checker_inv_9``
     - INVx1_ASAP7_75t_R
     - 108.864
     - 111.240
   * - ``spare_checker_inv_10``
     - INVx1_ASAP7_75t_R
     - 109.512
     - 112.590
   * - ``spare_checker_inv_11``
     - INVx1_ASAP7_75t_R
     - 109.350
     - 112.590
   * - ``spare_checker_inv_12``
     - INVx1_ASAP7_75t_R
     - 109.188
     - 112.590
   * - ``spare_checker_inv_13``
     - INVx1_ASAP7_75t_R
     - 109.026
     - 112.590
   * - ``spare_checker_inv_14``
     - INVx1_ASAP7_75t_R
     - 110.106
     - 113.670
   * - ``spare_checker_inv_15``
     - INVx1_ASAP7_75t_R
     - 109.944
     - 113.670
   * - ``spare_checker_mux_0``
     - AO22x1_ASAP7_75t_R
     - 109.296
     - 101.250
   * - ``spare_checker_mux_1``
     - AO22x1_ASAP7_75t_R
     - 114.912
     - 103.680
   * - ``spare_checker_mux_2``
     - AO22x1_ASAP7_75t_R
     - 105.894
     - 104.490
   * - ``spare_checker_mux_3``
     - AO22x1_ASAP7_75t_R
     - 110.970
     - 105.300
   * - ``spare_checker_mux_4``
     - AO22x1_ASAP7_75t_R
     - 107.028
     - 107.190
   * - ``spare_checker_mux_5``
     - AO22x1_ASAP7_75t_R
     - 111.132
     - 108.000
   * - ``spare_checker_mux_6``
     - AO22x1_ASAP7_75t_R
     - 107.028
     - 108.810
   * - ``spare_checker_mux_7``
     - AO22x1_ASAP7_75t_R
     - 111.240
     - 110.160
   * - ``spare_checker_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 110.862
     - 100.170
   * - ``spare_checker_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 109.026
     - 102.600
   * - ``spare_checker_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 107.460
     - 103.680
   * - ``spare_checker_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 115.182
     - 105.030
   * - ``spare_checker_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 103.680
     - 106.110
   * - ``spare_checker_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 115.290
     - 106.920
   * - ``spare_checker_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 102.816
     - 108.000
   * - ``spare_checker_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 114.480
     - 109.890
   * - ``spare_checker_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 104.814
     - 111.510
   * - ``spare_checker_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 108.972
     - 111.510
   * - ``spare_checker_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 113.508
     - 101.520
   * - ``spare_checker_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 110.592
     - 102.600
   * - ``spare_checker_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 105.030
     - 103.680
   * - ``spare_checker_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 115.182
     - 105.570
   * - ``spare_checker_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 103.680
     - 107.190
   * - ``spare_checker_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 115.074
     - 108.000
   * - ``spare_checker_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 102.546
     - 108.540
   * - ``spare_checker_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 114.858
     - 109.890
   * - ``spare_checker_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 107.622
     - 111.240
   * - ``spare_checker_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 112.320
     - 112.590
   * - ``spare_checker_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 110.862
     - 101.520
   * - ``spare_checker_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 113.400
     - 102.600
   * - ``spare_checker_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 105.030
     - 104.490
   * - ``spare_checker_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 113.022
     - 105.570
   * - ``spare_checker_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 104.760
     - 106.650
   * - ``spare_checker_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 113.076
     - 108.270
   * - ``spare_checker_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 104.220
     - 109.080
   * - ``spare_checker_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 113.778
     - 110.700
   * - ``spare_host_flop_0``
     - SDFHx2_ASAP7_75t_R
     - 45.738
     - 290.250
   * - ``spare_host_flop_1``
     - SDFHx1_ASAP7_75t_R
     - 44.496
     - 291.330
   * - ``spare_host_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 45.846
     - 293.220
   * - ``spare_host_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 44.010
     - 292.950
   * - ``spare_host_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 50.328
     - 293.490
   * - ``spare_host_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 43.578
     - 294.570
   * - ``spare_host_flop_6``
     - SDFHx2_ASAP7_75t_R
     - 50.922
     - 295.920
   * - ``spare_host_flop_7``
     - SDFHx1_ASAP7_75t_R
     - 43.200
     - 297.000
   * - ``spare_host_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 50.922
     - 298.080
   * - ``spare_host_flop_9``
     - SDFHx2_ASAP7_75t_R
     - 42.336
     - 300.240
   * - ``spare_host_inv_0``
     - INVx1_ASAP7_75t_R
     - 48.276
     - 289.980
   * - ``spare_host_inv_1``
     - INVx1_ASAP7_75t_R
     - 49.356
     - 291.870
   * - ``spare_host_inv_2``
     - INVx1_ASAP7_75t_R
     - 43.200
     - 292.950
   * - ``spare_host_inv_3``
     - INVx1_ASAP7_75t_R
     - 50.868
     - 294.300
   * - ``spare_host_inv_4``
     - INVx1_ASAP7_75t_R
     - 43.308
     - 294.840
   * - ``spare_host_inv_5``
     - INVx1_ASAP7_75t_R
     - 52.812
     - 295.920
   * - ``spare_host_inv_6``
     - INVx1_ASAP7_75t_R
     - 43.956
     - 297.540
   * - ``spare_host_inv_7``
     - INVx1_ASAP7_75t_R
     - 50.760
     - 298.350
   * - ``spare_host_inv_8``
     - INVx1_ASAP7_75t_R
     - 43.038
     - 299.970
   * - ``spare_host_inv_9``
     - INVx1_ASAP7_75t_R
     - 47.898
     - 299.700
   * - ``spare_host_inv_10``
     - INVx1_ASAP7_75t_R
     - 48.276
     - 301.320
   * - ``spare_host_inv_11``
     - INVx1_ASAP7_75t_R
     - 43.902
     - 301.590
   * - ``spare_host_inv_12``
     - INVx1_ASAP7_75t_R
     - 44.064
     - 301.590
   * - ``spare_host_inv_13``
     - INVx1_ASAP7_75t_R
     - 44.226
     - 301.590
   * - ``spare_host_inv_14``
     - INVx1_ASAP7_75t_R
     - 49.896
     - 303.210
   * - ``spare_host_inv_15``
     - INVx1_ASAP7_75t_R
     - 50.220
     - 303.210
   * - ``spare_host_mux_0``
     - AO22x1_ASAP7_75t_R
     - 46.224
     - 289.980
   * - ``spare_host_mux_1``
     - AO22x1_ASAP7_75t_R
     - 49.896
     - 291.060
   * - ``spare_host_mux_2``
     - AO22x1_ASAP7_75t_R
     - 49.032
     - 293.760
   * - ``spare_host_mux_3``
     - AO22x1_ASAP7_75t_R
     - 43.092
     - 294.570
   * - ``spare_host_mux_4``
     - AO22x1_ASAP7_75t_R
     - 51.786
     - 295.650
   * - ``spare_host_mux_5``
     - AO22x1_ASAP7_75t_R
     - 43.470
     - 297.540
   * - ``spare_host_mux_6``
     - AO22x1_ASAP7_75t_R
     - 52.272
     - 298.080
   * - ``spare_host_mux_7``
     - AO22x1_ASAP7_75t_R
     - 42.768
     - 299.700
   * - ``spare_host_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 48.330
     - 289.440
   * - ``spare_host_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 49.518
     - 291.870
   * - ``spare_host_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 43.362
     - 292.950
   * - ``spare_host_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 51.030
     - 294.300
   * - ``spare_host_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 44.496
     - 295.110
   * - ``spare_host_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 52.920
     - 296.460
   * - ``spare_host_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 45.684
     - 297.810
   * - ``spare_host_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 50.382
     - 298.620
   * - ``spare_host_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 46.818
     - 300.240
   * - ``spare_host_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 50.382
     - 300.780
   * - ``spare_host_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 48.438
     - 289.980
   * - ``spare_host_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 50.220
     - 292.140
   * - ``spare_host_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 43.686
     - 292.950
   * - ``spare_host_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 49.896
     - 294.300
   * - ``spare_host_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 45.414
     - 295.110
   * - ``spare_host_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 50.436
     - 295.920
   * - ``spare_host_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 46.980
     - 298.080
   * - ``spare_host_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 49.248
     - 298.620
   * - ``spare_host_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 48.330
     - 300.240
   * - ``spare_host_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 50.058
     - 300.780
   * - ``spare_host_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 47.952
     - 290.250
   * - ``spare_host_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 50.436
     - 292.410
   * - ``spare_host_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 45.036
     - 293.490
   * - ``spare_host_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 50.220
     - 294.300
   * - ``spare_host_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 48.708
     - 294.840
   * - ``spare_host_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 49.788
     - 295.920
   * - ``spare_host_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 48.816
     - 297.540
   * - ``spare_host_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 46.926
     - 298.620
   * - ``spare_out_flop_0``
     - SDFHx1_ASAP7_75t_R
     - 109.350
     - 222.480
   * - ``spare_out_flop_1``
     - SDFHx1_ASAP7_75t_R
     - 100.494
     - 223.830
   * - ``spare_out_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 105.786
     - 224.640
   * - ``spare_out_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 104.760
     - 225.450
   * - ``spare_out_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 106.434
     - 226.530
   * - ``spare_out_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 107.244
     - 226.800
   * - ``spare_out_flop_6``
     - SDFHx1_ASAP7_75t_R
     - 101.250
     - 226.260
   * - ``spare_out_flop_7``
     - SDFHx1_ASAP7_75t_R
     - 110.808
     - 227.070
   * - ``spare_out_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 100.170
     - 226.530
   * - ``spare_out_flop_9``
     - SDFHx1_ASAP7_75t_R
     - 109.188
     - 227.070
   * - ``spare_out_inv_0``
     - INVx1_ASAP7_75t_R
     - 106.218
     - 222.210
   * - ``spare_out_inv_1``
     - INVx1_ASAP7_75t_R
     - 103.410
     - 223.020
   * - ``spare_out_inv_2``
     - INVx1_ASAP7_75t_R
     - 106.812
     - 223.290
   * - ``spare_out_inv_3``
     - INVx1_ASAP7_75t_R
     - 102.438
     - 225.180
   * - ``spare_out_inv_4``
     - INVx1_ASAP7_75t_R
     - 108.108
     - 226.260
   * - ``spare_out_inv_5``
     - INVx1_ASAP7_75t_R
     - 102.654
     - 226.260
   * - ``spare_out_inv_6``
     - INVx1_ASAP7_75t_R
     - 107.082
     - 226.800
   * - ``spare_out_inv_7``
     - INVx1_ASAP7_75t_R
     - 106.110
     - 225.720
   * - ``spare_out_inv_8``
     - INVx1_ASAP7_75t_R
     - 105.300
     - 226.800
   * - ``spare_out_inv_9``
     - INVx1_ASAP7_75t_R
     - 103.788
     - 225.720
   * - ``spare_out_inv_10``
     - INVx1_ASAP7_75t_R
     - 109.350
     - 225.990
   * - ``spare_out_inv_11``
     - INVx1_ASAP7_75t_R
     - 109.512
     - 225.990
   * - ``spare_out_inv_12``
     - INVx1_ASAP7_75t_R
     - 107.298
     - 225.720
   * - ``spare_out_inv_13``
     - INVx1_ASAP7_75t_R
     - 107.784
     - 226.530
   * - ``spare_out_inv_14``
     - INVx1_ASAP7_75t_R
     - 105.462
     - 226.800
   * - ``spare_out_inv_15``
     - INVx1_ASAP7_75t_R
     - 105.786
     - 226.800
   * - ``spare_out_mux_0``
     - AO22x1_ASAP7_75t_R
     - 109.944
     - 221.940
   * - ``spare_out_mux_1``
     - AO22x1_ASAP7_75t_R
     - 99.630
     - 223.560
   * - ``spare_out_mux_2``
     - AO22x1_ASAP7_75t_R
     - 107.946
     - 224.640
   * - ``spare_out_mux_3``
     - AO22x1_ASAP7_75t_R
     - 104.112
     - 225.720
   * - ``spare_out_mux_4``
     - AO22x1_ASAP7_75t_R
     - 105.678
     - 225.990
   * - ``spare_out_mux_5``
     - AO22x1_ASAP7_75t_R
     - 105.948
     - 226.800
   * - ``spare_out_mux_6``
     - AO22x1_ASAP7_75t_R
     - 102.978
     - 226.530
   * - ``spare_out_mux_7``
     - AO22x1_ASAP7_75t_R
     - 109.998
     - 226.800
   * - ``spare_out_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 106.488
     - 222.480
   * - ``spare_out_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 102.492
     - 222.480
   * - ``spare_out_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 108.000
     - 223.830
   * - ``spare_out_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 102.114
     - 225.180
   * - ``spare_out_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 110.484
     - 226.260
   * - ``spare_out_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 102.654
     - 226.530
   * - ``spare_out_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 108.486
     - 225.990
   * - ``spare_out_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 105.786
     - 225.720
   * - ``spare_out_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 105.138
     - 225.180
   * - ``spare_out_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 104.166
     - 226.260
   * - ``spare_out_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 106.758
     - 222.210
   * - ``spare_out_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 99.252
     - 223.020
   * - ``spare_out_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 110.160
     - 223.560
   * - ``spare_out_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 102.600
     - 225.180
   * - ``spare_out_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 110.160
     - 226.260
   * - ``spare_out_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 104.436
     - 225.450
   * - ``spare_out_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 105.624
     - 226.260
   * - ``spare_out_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 106.434
     - 226.800
   * - ``spare_out_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 104.598
     - 225.720
   * - ``spare_out_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 106.758
     - 226.800
   * - ``spare_out_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 108.756
     - 222.210
   * - ``spare_out_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 98.766
     - 222.480
   * - ``spare_out_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 109.404
     - 224.640
   * - ``spare_out_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 102.114
     - 224.910
   * - ``spare_out_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 105.948
     - 226.260
   * - ``spare_out_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 104.976
     - 226.260
   * - ``spare_out_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 105.138
     - 225.720
   * - ``spare_out_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 106.488
     - 225.990
   * - ``spare_seq_flop_0``
     - SDFHx1_ASAP7_75t_R
     - 49.248
     - 274.590
   * - ``spare_seq_flop_1``
     - SDFHx1_ASAP7_75t_R
     - 55.782
     - 276.480
   * - ``spare_seq_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 49.842
     - 277.290
   * - ``spare_seq_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 51.246
     - 278.640
   * - ``spare_seq_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 54.810
     - 279.990
   * - ``spare_seq_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 48.222
     - 280.530
   * - ``spare_seq_flop_6``
     - SDFHx1_ASAP7_75t_R
     - 56.322
     - 282.690
   * - ``spare_seq_flop_7``
     - SDFHx1_ASAP7_75t_R
     - 48.384
     - 284.040
   * - ``spare_seq_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 55.512
     - 285.390
   * - ``spare_seq_flop_9``
     - SDFHx1_ASAP7_75t_R
     - 48.276
     - 285.930
   * - ``spare_seq_inv_0``
     - INVx1_ASAP7_75t_R
     - 50.382
     - 274.320
   * - ``spare_seq_inv_1``
     - INVx1_ASAP7_75t_R
     - 52.488
     - 276.480
   * - ``spare_seq_inv_2``
     - INVx1_ASAP7_75t_R
     - 50.598
     - 276.480
   * - ``spare_seq_inv_3``
     - INVx1_ASAP7_75t_R
     - 53.082
     - 278.640
   * - ``spare_seq_inv_4``
     - INVx1_ASAP7_75t_R
     - 46.656
     - 279.990
   * - ``spare_seq_inv_5``
     - INVx1_ASAP7_75t_R
     - 53.892
     - 280.260
   * - ``spare_seq_inv_6``
     - INVx1_ASAP7_75t_R
     - 50.166
     - 282.150
   * - ``spare_seq_inv_7``
     - INVx1_ASAP7_75t_R
     - 51.138
     - 282.690
   * - ``spare_seq_inv_8``
     - INVx1_ASAP7_75t_R
     - 54.864
     - 285.390
   * - ``spare_seq_inv_9``
     - INVx1_ASAP7_75t_R
     - 55.188
     - 285.120
   * - ``spare_seq_inv_10``
     - INVx1_ASAP7_75t_R
     - 49.950
     - 285.930
   * - ``spare_seq_inv_11``
     - INVx1_ASAP7_75t_R
     - 49.626
     - 285.930
   * - ``spare_seq_inv_12``
     - INVx1_ASAP7_75t_R
     - 50.382
     - 286.200
   * - ``spare_seq_inv_13``
     - INVx1_ASAP7_75t_R
     - 49.788
     - 285.930
   * - ``spare_seq_inv_14``
     - INVx1_ASAP7_75t_R
     - 54.756
     - 287.280
   * - ``spare_seq_inv_15``
     - INVx1_ASAP7_75t_R
     - 54.432
     - 287.280
   * - ``spare_seq_mux_0``
     - AO22x1_ASAP7_75t_R
     - 50.868
     - 274.590
   * - ``spare_seq_mux_1``
     - AO22x1_ASAP7_75t_R
     - 54.810
     - 276.480
   * - ``spare_seq_mux_2``
     - AO22x1_ASAP7_75t_R
     - 47.844
     - 276.750
   * - ``spare_seq_mux_3``
     - AO22x1_ASAP7_75t_R
     - 52.272
     - 278.910
   * - ``spare_seq_mux_4``
     - AO22x1_ASAP7_75t_R
     - 50.274
     - 279.720
   * - ``spare_seq_mux_5``
     - AO22x1_ASAP7_75t_R
     - 48.870
     - 281.070
   * - ``spare_seq_mux_6``
     - AO22x1_ASAP7_75t_R
     - 56.052
     - 281.880
   * - ``spare_seq_mux_7``
     - AO22x1_ASAP7_75t_R
     - 46.602
     - 284.040
   * - ``spare_seq_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 54.108
     - 274.050
   * - ``spare_seq_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 52.596
     - 275.400
   * - ``spare_seq_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 48.330
     - 276.750
   * - ``spare_seq_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 56.484
     - 277.560
   * - ``spare_seq_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 46.764
     - 279.720
   * - ``spare_seq_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 53.892
     - 280.800
   * - ``spare_seq_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 50.274
     - 281.880
   * - ``spare_seq_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 49.140
     - 282.690
   * - ``spare_seq_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 55.080
     - 284.850
   * - ``spare_seq_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 55.026
     - 285.390
   * - ``spare_seq_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 54.378
     - 274.320
   * - ``spare_seq_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 52.920
     - 276.480
   * - ``spare_seq_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 47.034
     - 276.210
   * - ``spare_seq_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 56.646
     - 278.100
   * - ``spare_seq_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 48.492
     - 279.720
   * - ``spare_seq_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 53.136
     - 280.800
   * - ``spare_seq_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 52.758
     - 281.880
   * - ``spare_seq_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 48.870
     - 282.960
   * - ``spare_seq_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 56.322
     - 284.580
   * - ``spare_seq_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 49.842
     - 285.660
   * - ``spare_seq_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 52.812
     - 274.320
   * - ``spare_seq_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 55.836
     - 275.670
   * - ``spare_seq_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 46.872
     - 276.750
   * - ``spare_seq_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 55.458
     - 278.640
   * - ``spare_seq_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 49.626
     - 279.720
   * - ``spare_seq_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 49.950
     - 280.530
   * - ``spare_seq_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 54.162
     - 282.150
   * - ``spare_seq_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 46.710
     - 282.690

