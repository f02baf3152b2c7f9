Cells of mxu by origin
======================

Written by ``make count-cells`` (``flow/count_cells.tcl``) from the layout ``build/mxu_1200/final.odb`` and the synthesis ``build/mxu_1200/synth.v``.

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
     - 2459.0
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
     - 11,966
     - 1098.9
   * - logic rebuilt by repair
     - remap, clone, split
     - 777
     - 78.3
   * - clock tree
     - tree buffers and loads
     - 610
     - 98.4
   * - clock tree
     - SRAM clock taps
     - 26
     - 6.1
   * - hold cells
     - hold repair (hold)
     - 2,171
     - 145.9
   * - repair buffers
     - rebuffer
     - 8,126
     - 775.0
   * - repair buffers
     - load
     - 840
     - 85.3
   * - repair buffers
     - max
     - 189
     - 29.5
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
     - 296
     - 21.3
   * - repair buffers
     - output
     - 433
     - 37.2
   * - spares
     - gates and flops
     - 248
     - 34.3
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
     - 405,126
     - 11666.2
   * - physical
     - decap (DECAP)
     - 0
     - 0.0
   * - 
     - the top's own cells (all but macros and physical cells)
     - 32,346
     - 4888.2
   * - 
     - all instances
     - 445,055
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
     - 751
   * - ``lnk_out_data``
     - output port
     - 573
   * - ``u_link.u_stage_1.out_data``
     - register
     - 454
   * - ``u_wbuf_0.u_macro/wd_in``
     - logic to sram
     - 372
   * - ``u_wbuf_1.u_macro/wd_in``
     - logic to sram
     - 339
   * - ``lnk_in_data``
     - input port
     - 288
   * - ``ld_data``
     - input port
     - 256
   * - ``u_feeder.bc_act``
     - logic to register
     - 251
   * - ``u_wbuf_3.u_macro/wd_in``
     - logic to sram
     - 249
   * - ``u_link.u_stage_2.out_data``
     - register
     - 234
   * - ``u_weight_path.weight_spine``
     - register
     - 233
   * - ``scan_out``
     - output port
     - 220
   * - ``u_predictor.sum``
     - logic to register
     - 199
   * - ``u_out.out_data``
     - register
     - 197
   * - ``u_tile_port_2.wt_data``
     - register
     - 175
   * - ``scan_in``
     - input port
     - 169
   * - ``u_wbuf_2.u_macro/wd_in``
     - logic to sram
     - 166
   * - ``u_tile_port_1.wt_data``
     - register
     - 155
   * - ``u_abuf_1.u_macro/wd_in``
     - logic to sram
     - 144
   * - ``u_abuf_3.u_macro/wd_in``
     - logic to sram
     - 135
   * - ``u_tile_port_7.wt_data``
     - logic to register
     - 131
   * - ``u_wbuf_0.u_macro/rd_out``
     - sram
     - 131
   * - ``u_checker.residual``
     - logic to register
     - 129
   * - ``u_predictor.weight_sum``
     - logic to register
     - 126
   * - ``u_abuf_0.u_macro/wd_in``
     - logic to sram
     - 108
   * - 227 other buses
     - 
     - 3,699
   * - all repair buffers
     - 
     - 9,884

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
     - 3,593
     - 361
     - 83
     - 296
     - 144
     - 4,477
   * - north row, west edge
     - 181
     - 67
     - 74
     - 0
     - 0
     - 322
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
     - 168
     - 50
     - 18
     - 0
     - 1
     - 237
   * - spine
     - 4,184
     - 362
     - 14
     - 0
     - 288
     - 4,848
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

Hold cells are those of hold repair and the ECO's delay cells. Each is traced forward through buffers and delay cells to the pins where its chain ends. A cell that serves several kinds counts under each (13 do). The other pins are 60 logic inputs.

.. list-table::
   :header-rows: 1

   * - Pins served
     - Hold cells
     - End pins
   * - scan inputs (SI) of the top's flops
     - 368
     - 368
   * - data inputs (D) of the top's flops
     - 1,758
     - 2,196
   * - SRAM inputs
     - 0
     - 0
   * - tile inputs
     - 0
     - 0
   * - other pins
     - 58
     - 60
   * - all hold cells
     - 2,171
     - 

Power by group
--------------

Power at the run's corner under its workload, from ``build/signoff/mxu_1200/power/instances.tsv`` and ``build/signoff/mxu_1200/report.json`` (139.217 mW in all). The sign-off adds the power that its configuration states for each macro, or a hardened block's own run gives, (1.60 mW for each fakeram7_256x32, 4.27 mW for each fakeram_256x128, 2.67 mW for each fakeram_256x64, 7.622 mW for each mxu_tile, from its own sign-off run) to what the Liberty views give. So the tiles count 60.976 mW (8 tiles, 0.000 mW from their views), and the SRAMs 59.915 mW (30.555 mW from their views and 29.360 mW stated for the 9 SRAMs).

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - % of total
   * - clock network (tree, taps, clock gates)
     - 3.860
     - 2.8
   * - registers
     - 7.098
     - 5.1
   * - combinational (synthesized, ECO and rebuilt logic, ties)
     - 2.123
     - 1.5
   * - repair buffers
     - 4.810
     - 3.5
   * - hold cells
     - 0.382
     - 0.3
   * - spares
     - 0.053
     - 0.0
   * - taps and fill
     - 0.000
     - 0.0
   * - tiles
     - 60.976
     - 43.8
   * - SRAMs
     - 59.915
     - 43.0
   * - the top's own share (total less tiles and SRAMs)
     - 18.326
     - 13.2
   * - all groups
     - 139.217
     - 100.0

.. list-table::
   :header-rows: 1

   * - Check
     - Groups
     - Run's figure
     - Verdict
   * - internal, switching and leakage of every instance against the run's
     - 48.881
     - 48.881
     - pass
   * - the top's own groups against the run's clock, sequential and combinational
     - 18.326
     - 18.326
     - pass
   * - tiles and SRAMs against the run's macro power
     - 120.891
     - 120.891
     - pass
   * - all groups against the run's total
     - 139.217
     - 139.217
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
     - SDFHx2_ASAP7_75t_R
     - 106.920
     - 101.520
   * - ``spare_checker_flop_1``
     - SDFHx2_ASAP7_75t_R
     - 113.022
     - 103.410
   * - ``spare_checker_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 108.810
     - 104.760
   * - ``spare_checker_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 108.756
     - 105.840
   * - ``spare_checker_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 108.162
     - 106.920
   * - ``spare_checker_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 108.972
     - 108.270
   * - ``spare_checker_flop_6``
     - SDFHx1_ASAP7_75t_R
     - 108.972
     - 109.080
   * - ``spare_checker_flop_7``
     - SDFHx1_ASAP7_75t_R
     - 109.566
     - 110.160
   * - ``spare_checker_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 108.594
     - 111.240
   * - ``spare_checker_flop_9``
     - SDFHx2_ASAP7_75t_R
     - 110.700
     - 112.320
   * - ``spare_checker_inv_0``
     - INVx1_ASAP7_75t_R
     - 109.782
     - 100.440
   * - ``spare_checker_inv_1``
     - INVx1_ASAP7_75t_R
     - 109.836
     - 102.870
   * - ``spare_checker_inv_2``
     - INVx1_ASAP7_75t_R
     - 108.648
     - 103.680
   * - ``spare_checker_inv_3``
     - INVx1_ASAP7_75t_R
     - 111.510
     - 105.300
   * - ``spare_checker_inv_4``
     - INVx1_ASAP7_75t_R
     - 104.544
     - 106.110
   * - ``spare_checker_inv_5``
     - INVx1_ASAP7_75t_R
     - 113.940
     - 107.460
   * - ``spare_checker_inv_6``
     - INVx1_ASAP7_75t_R
     - 103.842
     - 108.810
   * - ``spare_checker_inv_7``
     - INVx1_ASAP7_75t_R
     - 114.156
     - 110.160
   * - ``spare_checker_inv_8``
     - INVx1_ASAP7_75t_R
     - 106.542
     - 111.510
   * - ``spare_checker_inv_9``
     - INVx1_ASAP7_75t_R
     - 111.834
     - 110.970
   * - ``spare_checker_inv_10``
     - INVx1_ASAP7_75t_R
     - 110.214
     - 112.590
   * - ``spare_checker_inv_11``
     - INVx1_ASAP7_75t_R
     - 107.784
     - 112.320
   * - ``spare_checker_inv_12``
     - INVx1_ASAP7_75t_R
     - 107.622
     - 112.320
   * - ``spare_checker_inv_13``
     - INVx1_ASAP7_75t_R
     - 107.568
     - 112.590
   * - ``spare_checker_inv_14``
     - INVx1_ASAP7_75t_R
     - 110.592
     - 113.670
   * - ``spare_checker_inv_15``
     - INVx1_ASAP7_75t_R
     - 110.754
     - 113.670
   * - ``spare_checker_mux_0``
     - AO22x1_ASAP7_75t_R
     - 109.836
     - 101.520
   * - ``spare_checker_mux_1``
     - AO22x1_ASAP7_75t_R
     - 115.452
     - 103.410
   * - ``spare_checker_mux_2``
     - AO22x1_ASAP7_75t_R
     - 106.704
     - 104.490
   * - ``spare_checker_mux_3``
     - AO22x1_ASAP7_75t_R
     - 110.214
     - 106.110
   * - ``spare_checker_mux_4``
     - AO22x1_ASAP7_75t_R
     - 106.758
     - 107.190
   * - ``spare_checker_mux_5``
     - AO22x1_ASAP7_75t_R
     - 110.592
     - 108.270
   * - ``spare_checker_mux_6``
     - AO22x1_ASAP7_75t_R
     - 106.812
     - 109.080
   * - ``spare_checker_mux_7``
     - AO22x1_ASAP7_75t_R
     - 110.430
     - 110.430
   * - ``spare_checker_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 111.402
     - 100.440
   * - ``spare_checker_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 109.080
     - 102.330
   * - ``spare_checker_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 107.352
     - 103.680
   * - ``spare_checker_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 114.588
     - 105.300
   * - ``spare_checker_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 103.032
     - 105.840
   * - ``spare_checker_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 114.534
     - 106.920
   * - ``spare_checker_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 103.680
     - 108.540
   * - ``spare_checker_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 115.722
     - 109.890
   * - ``spare_checker_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 107.244
     - 111.510
   * - ``spare_checker_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 111.510
     - 110.970
   * - ``spare_checker_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 110.970
     - 100.980
   * - ``spare_checker_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 111.240
     - 102.600
   * - ``spare_checker_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 104.652
     - 103.680
   * - ``spare_checker_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 114.318
     - 105.570
   * - ``spare_checker_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 102.924
     - 106.380
   * - ``spare_checker_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 114.696
     - 107.730
   * - ``spare_checker_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 103.518
     - 108.810
   * - ``spare_checker_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 115.668
     - 110.160
   * - ``spare_checker_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 107.352
     - 111.240
   * - ``spare_checker_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 112.698
     - 112.320
   * - ``spare_checker_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 111.294
     - 102.060
   * - ``spare_checker_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 112.590
     - 102.600
   * - ``spare_checker_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 104.652
     - 104.490
   * - ``spare_checker_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 113.346
     - 105.570
   * - ``spare_checker_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 104.814
     - 107.190
   * - ``spare_checker_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 114.048
     - 107.730
   * - ``spare_checker_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 104.058
     - 108.810
   * - ``spare_checker_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 113.508
     - 110.160
   * - ``spare_host_flop_0``
     - SDFHx1_ASAP7_75t_R
     - 47.736
     - 290.520
   * - ``spare_host_flop_1``
     - SDFHx1_ASAP7_75t_R
     - 45.522
     - 291.330
   * - ``spare_host_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 45.792
     - 292.680
   * - ``spare_host_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 44.928
     - 292.410
   * - ``spare_host_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 51.624
     - 293.760
   * - ``spare_host_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 44.928
     - 294.570
   * - ``spare_host_flop_6``
     - SDFHx1_ASAP7_75t_R
     - 50.004
     - 295.650
   * - ``spare_host_flop_7``
     - SDFHx1_ASAP7_75t_R
     - 44.172
     - 297.270
   * - ``spare_host_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 50.166
     - 298.080
   * - ``spare_host_flop_9``
     - SDFHx1_ASAP7_75t_R
     - 44.010
     - 300.240
   * - ``spare_host_inv_0``
     - INVx1_ASAP7_75t_R
     - 45.900
     - 289.710
   * - ``spare_host_inv_1``
     - INVx1_ASAP7_75t_R
     - 47.574
     - 291.600
   * - ``spare_host_inv_2``
     - INVx1_ASAP7_75t_R
     - 44.388
     - 293.760
   * - ``spare_host_inv_3``
     - INVx1_ASAP7_75t_R
     - 51.030
     - 294.030
   * - ``spare_host_inv_4``
     - INVx1_ASAP7_75t_R
     - 44.766
     - 294.570
   * - ``spare_host_inv_5``
     - INVx1_ASAP7_75t_R
     - 52.056
     - 296.190
   * - ``spare_host_inv_6``
     - INVx1_ASAP7_75t_R
     - 44.010
     - 297.270
   * - ``spare_host_inv_7``
     - INVx1_ASAP7_75t_R
     - 50.436
     - 298.890
   * - ``spare_host_inv_8``
     - INVx1_ASAP7_75t_R
     - 45.576
     - 300.240
   * - ``spare_host_inv_9``
     - INVx1_ASAP7_75t_R
     - 48.276
     - 299.970
   * - ``spare_host_inv_10``
     - INVx1_ASAP7_75t_R
     - 49.896
     - 301.590
   * - ``spare_host_inv_11``
     - INVx1_ASAP7_75t_R
     - 46.764
     - 301.860
   * - ``spare_host_inv_12``
     - INVx1_ASAP7_75t_R
     - 46.548
     - 301.590
   * - ``spare_host_inv_13``
     - INVx1_ASAP7_75t_R
     - 46.602
     - 301.860
   * - ``spare_host_inv_14``
     - INVx1_ASAP7_75t_R
     - 50.922
     - 302.400
   * - ``spare_host_inv_15``
     - INVx1_ASAP7_75t_R
     - 50.760
     - 302.400
   * - ``spare_host_mux_0``
     - AO22x1_ASAP7_75t_R
     - 46.170
     - 289.980
   * - ``spare_host_mux_1``
     - AO22x1_ASAP7_75t_R
     - 49.572
     - 291.870
   * - ``spare_host_mux_2``
     - AO22x1_ASAP7_75t_R
     - 51.192
     - 294.030
   * - ``spare_host_mux_3``
     - AO22x1_ASAP7_75t_R
     - 43.740
     - 294.840
   * - ``spare_host_mux_4``
     - AO22x1_ASAP7_75t_R
     - 52.704
     - 296.190
   * - ``spare_host_mux_5``
     - AO22x1_ASAP7_75t_R
     - 43.524
     - 297.270
   * - ``spare_host_mux_6``
     - AO22x1_ASAP7_75t_R
     - 51.192
     - 298.350
   * - ``spare_host_mux_7``
     - AO22x1_ASAP7_75t_R
     - 43.470
     - 299.700
   * - ``spare_host_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 47.196
     - 289.710
   * - ``spare_host_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 50.112
     - 291.870
   * - ``spare_host_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 44.550
     - 293.760
   * - ``spare_host_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 51.678
     - 294.030
   * - ``spare_host_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 43.794
     - 294.570
   * - ``spare_host_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 52.056
     - 296.460
   * - ``spare_host_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 44.388
     - 298.080
   * - ``spare_host_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 50.220
     - 299.160
   * - ``spare_host_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 45.738
     - 300.240
   * - ``spare_host_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 51.786
     - 301.320
   * - ``spare_host_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 46.062
     - 289.710
   * - ``spare_host_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 52.056
     - 291.600
   * - ``spare_host_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 44.442
     - 293.220
   * - ``spare_host_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 49.356
     - 294.300
   * - ``spare_host_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 45.846
     - 295.380
   * - ``spare_host_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 50.706
     - 296.730
   * - ``spare_host_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 46.332
     - 297.540
   * - ``spare_host_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 45.846
     - 298.620
   * - ``spare_host_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 47.790
     - 300.240
   * - ``spare_host_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 50.274
     - 301.590
   * - ``spare_host_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 45.846
     - 290.250
   * - ``spare_host_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 51.408
     - 291.600
   * - ``spare_host_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 46.602
     - 293.760
   * - ``spare_host_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 48.492
     - 294.300
   * - ``spare_host_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 46.170
     - 295.380
   * - ``spare_host_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 49.842
     - 296.730
   * - ``spare_host_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 48.870
     - 297.540
   * - ``spare_host_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 45.954
     - 299.700
   * - ``spare_out_flop_0``
     - SDFHx4_ASAP7_75t_R
     - 106.812
     - 222.210
   * - ``spare_out_flop_1``
     - SDFHx1_ASAP7_75t_R
     - 101.412
     - 223.830
   * - ``spare_out_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 105.570
     - 224.370
   * - ``spare_out_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 106.542
     - 225.720
   * - ``spare_out_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 107.622
     - 227.070
   * - ``spare_out_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 111.294
     - 226.800
   * - ``spare_out_flop_6``
     - SDFHx1_ASAP7_75t_R
     - 101.736
     - 226.530
   * - ``spare_out_flop_7``
     - SDFHx2_ASAP7_75t_R
     - 112.644
     - 226.800
   * - ``spare_out_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 103.194
     - 227.070
   * - ``spare_out_flop_9``
     - SDFHx1_ASAP7_75t_R
     - 109.296
     - 226.800
   * - ``spare_out_inv_0``
     - INVx1_ASAP7_75t_R
     - 106.002
     - 222.210
   * - ``spare_out_inv_1``
     - INVx1_ASAP7_75t_R
     - 102.492
     - 223.020
   * - ``spare_out_inv_2``
     - INVx1_ASAP7_75t_R
     - 106.326
     - 223.560
   * - ``spare_out_inv_3``
     - INVx1_ASAP7_75t_R
     - 100.386
     - 224.910
   * - ``spare_out_inv_4``
     - INVx1_ASAP7_75t_R
     - 109.242
     - 226.260
   * - ``spare_out_inv_5``
     - INVx1_ASAP7_75t_R
     - 104.220
     - 226.260
   * - ``spare_out_inv_6``
     - INVx1_ASAP7_75t_R
     - 109.404
     - 226.260
   * - ``spare_out_inv_7``
     - INVx1_ASAP7_75t_R
     - 106.920
     - 226.260
   * - ``spare_out_inv_8``
     - INVx1_ASAP7_75t_R
     - 106.002
     - 225.180
   * - ``spare_out_inv_9``
     - INVx1_ASAP7_75t_R
     - 104.598
     - 225.450
   * - ``spare_out_inv_10``
     - INVx1_ASAP7_75t_R
     - 109.026
     - 226.530
   * - ``spare_out_inv_11``
     - INVx1_ASAP7_75t_R
     - 109.188
     - 226.530
   * - ``spare_out_inv_12``
     - INVx1_ASAP7_75t_R
     - 108.864
     - 226.530
   * - ``spare_out_inv_13``
     - INVx1_ASAP7_75t_R
     - 107.892
     - 225.720
   * - ``spare_out_inv_14``
     - INVx1_ASAP7_75t_R
     - 105.894
     - 226.800
   * - ``spare_out_inv_15``
     - INVx1_ASAP7_75t_R
     - 104.922
     - 227.070
   * - ``spare_out_mux_0``
     - AO22x1_ASAP7_75t_R
     - 110.484
     - 222.210
   * - ``spare_out_mux_1``
     - AO22x1_ASAP7_75t_R
     - 99.630
     - 223.290
   * - ``spare_out_mux_2``
     - AO22x1_ASAP7_75t_R
     - 108.432
     - 224.640
   * - ``spare_out_mux_3``
     - AO22x1_ASAP7_75t_R
     - 105.246
     - 224.910
   * - ``spare_out_mux_4``
     - AO22x1_ASAP7_75t_R
     - 106.596
     - 225.450
   * - ``spare_out_mux_5``
     - AO22x1_ASAP7_75t_R
     - 106.434
     - 226.260
   * - ``spare_out_mux_6``
     - AO22x1_ASAP7_75t_R
     - 101.844
     - 224.370
   * - ``spare_out_mux_7``
     - AO22x1_ASAP7_75t_R
     - 111.294
     - 225.720
   * - ``spare_out_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 106.002
     - 221.940
   * - ``spare_out_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 102.654
     - 222.480
   * - ``spare_out_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 109.026
     - 223.830
   * - ``spare_out_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 99.630
     - 224.910
   * - ``spare_out_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 111.456
     - 225.990
   * - ``spare_out_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 103.086
     - 226.530
   * - ``spare_out_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 109.296
     - 225.990
   * - ``spare_out_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 106.164
     - 225.180
   * - ``spare_out_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 105.948
     - 226.260
   * - ``spare_out_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 105.300
     - 225.720
   * - ``spare_out_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 106.434
     - 221.940
   * - ``spare_out_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 99.630
     - 223.560
   * - ``spare_out_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 109.728
     - 223.560
   * - ``spare_out_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 100.548
     - 224.910
   * - ``spare_out_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 112.752
     - 227.070
   * - ``spare_out_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 104.112
     - 225.990
   * - ``spare_out_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 107.298
     - 225.990
   * - ``spare_out_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 107.028
     - 226.530
   * - ``spare_out_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 105.138
     - 224.640
   * - ``spare_out_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 107.460
     - 226.800
   * - ``spare_out_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 106.164
     - 222.210
   * - ``spare_out_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 99.522
     - 222.480
   * - ``spare_out_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 110.160
     - 224.910
   * - ``spare_out_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 104.220
     - 224.640
   * - ``spare_out_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 108.486
     - 225.720
   * - ``spare_out_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 104.328
     - 226.800
   * - ``spare_out_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 105.354
     - 225.180
   * - ``spare_out_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 110.160
     - 226.260
   * - ``spare_seq_flop_0``
     - SDFHx1_ASAP7_75t_R
     - 47.844
     - 274.050
   * - ``spare_seq_flop_1``
     - SDFHx1_ASAP7_75t_R
     - 55.512
     - 276.750
   * - ``spare_seq_flop_2``
     - SDFHx1_ASAP7_75t_R
     - 50.814
     - 277.560
   * - ``spare_seq_flop_3``
     - SDFHx1_ASAP7_75t_R
     - 51.300
     - 278.910
   * - ``spare_seq_flop_4``
     - SDFHx1_ASAP7_75t_R
     - 54.972
     - 279.720
   * - ``spare_seq_flop_5``
     - SDFHx1_ASAP7_75t_R
     - 48.330
     - 280.800
   * - ``spare_seq_flop_6``
     - SDFHx1_ASAP7_75t_R
     - 56.646
     - 283.230
   * - ``spare_seq_flop_7``
     - SDFHx1_ASAP7_75t_R
     - 47.952
     - 284.040
   * - ``spare_seq_flop_8``
     - SDFHx1_ASAP7_75t_R
     - 55.890
     - 284.580
   * - ``spare_seq_flop_9``
     - SDFHx1_ASAP7_75t_R
     - 48.222
     - 286.200
   * - ``spare_seq_inv_0``
     - INVx1_ASAP7_75t_R
     - 50.382
     - 274.050
   * - ``spare_seq_inv_1``
     - INVx1_ASAP7_75t_R
     - 51.138
     - 275.670
   * - ``spare_seq_inv_2``
     - INVx1_ASAP7_75t_R
     - 50.652
     - 277.560
   * - ``spare_seq_inv_3``
     - INVx1_ASAP7_75t_R
     - 55.296
     - 278.640
   * - ``spare_seq_inv_4``
     - INVx1_ASAP7_75t_R
     - 48.600
     - 279.720
   * - ``spare_seq_inv_5``
     - INVx1_ASAP7_75t_R
     - 54.270
     - 280.800
   * - ``spare_seq_inv_6``
     - INVx1_ASAP7_75t_R
     - 50.706
     - 282.420
   * - ``spare_seq_inv_7``
     - INVx1_ASAP7_75t_R
     - 49.356
     - 283.500
   * - ``spare_seq_inv_8``
     - INVx1_ASAP7_75t_R
     - 53.892
     - 284.580
   * - ``spare_seq_inv_9``
     - INVx1_ASAP7_75t_R
     - 54.054
     - 284.580
   * - ``spare_seq_inv_10``
     - INVx1_ASAP7_75t_R
     - 49.572
     - 286.200
   * - ``spare_seq_inv_11``
     - INVx1_ASAP7_75t_R
     - 51.408
     - 286.200
   * - ``spare_seq_inv_12``
     - INVx1_ASAP7_75t_R
     - 52.056
     - 285.660
   * - ``spare_seq_inv_13``
     - INVx1_ASAP7_75t_R
     - 52.218
     - 285.660
   * - ``spare_seq_inv_14``
     - INVx1_ASAP7_75t_R
     - 52.758
     - 287.550
   * - ``spare_seq_inv_15``
     - INVx1_ASAP7_75t_R
     - 53.082
     - 287.550
   * - ``spare_seq_mux_0``
     - AO22x1_ASAP7_75t_R
     - 50.058
     - 274.320
   * - ``spare_seq_mux_1``
     - AO22x1_ASAP7_75t_R
     - 55.512
     - 277.020
   * - ``spare_seq_mux_2``
     - AO22x1_ASAP7_75t_R
     - 47.952
     - 277.560
   * - ``spare_seq_mux_3``
     - AO22x1_ASAP7_75t_R
     - 50.112
     - 278.640
   * - ``spare_seq_mux_4``
     - AO22x1_ASAP7_75t_R
     - 53.244
     - 279.720
   * - ``spare_seq_mux_5``
     - AO22x1_ASAP7_75t_R
     - 49.518
     - 280.530
   * - ``spare_seq_mux_6``
     - AO22x1_ASAP7_75t_R
     - 55.188
     - 282.150
   * - ``spare_seq_mux_7``
     - AO22x1_ASAP7_75t_R
     - 46.656
     - 283.770
   * - ``spare_seq_nand_0``
     - NAND2x1_ASAP7_75t_R
     - 54.054
     - 274.050
   * - ``spare_seq_nand_1``
     - NAND2x1_ASAP7_75t_R
     - 50.922
     - 276.210
   * - ``spare_seq_nand_2``
     - NAND2x1_ASAP7_75t_R
     - 48.924
     - 276.750
   * - ``spare_seq_nand_3``
     - NAND2x1_ASAP7_75t_R
     - 55.836
     - 278.640
   * - ``spare_seq_nand_4``
     - NAND2x1_ASAP7_75t_R
     - 48.654
     - 279.990
   * - ``spare_seq_nand_5``
     - NAND2x1_ASAP7_75t_R
     - 53.946
     - 280.800
   * - ``spare_seq_nand_6``
     - NAND2x1_ASAP7_75t_R
     - 50.814
     - 282.150
   * - ``spare_seq_nand_7``
     - NAND2x1_ASAP7_75t_R
     - 49.302
     - 283.770
   * - ``spare_seq_nand_8``
     - NAND2x1_ASAP7_75t_R
     - 54.216
     - 284.580
   * - ``spare_seq_nand_9``
     - NAND2x1_ASAP7_75t_R
     - 52.812
     - 284.580
   * - ``spare_seq_nor_0``
     - NOR2x1_ASAP7_75t_R
     - 54.378
     - 274.050
   * - ``spare_seq_nor_1``
     - NOR2x1_ASAP7_75t_R
     - 54.702
     - 275.670
   * - ``spare_seq_nor_2``
     - NOR2x1_ASAP7_75t_R
     - 47.034
     - 276.750
   * - ``spare_seq_nor_3``
     - NOR2x1_ASAP7_75t_R
     - 56.160
     - 278.640
   * - ``spare_seq_nor_4``
     - NOR2x1_ASAP7_75t_R
     - 49.248
     - 279.990
   * - ``spare_seq_nor_5``
     - NOR2x1_ASAP7_75t_R
     - 53.352
     - 281.070
   * - ``spare_seq_nor_6``
     - NOR2x1_ASAP7_75t_R
     - 52.488
     - 282.150
   * - ``spare_seq_nor_7``
     - NOR2x1_ASAP7_75t_R
     - 48.870
     - 283.500
   * - ``spare_seq_nor_8``
     - NOR2x1_ASAP7_75t_R
     - 55.566
     - 284.580
   * - ``spare_seq_nor_9``
     - NOR2x1_ASAP7_75t_R
     - 49.140
     - 285.930
   * - ``spare_seq_xor_0``
     - XOR2x1_ASAP7_75t_R
     - 53.892
     - 273.780
   * - ``spare_seq_xor_1``
     - XOR2x1_ASAP7_75t_R
     - 56.754
     - 276.480
   * - ``spare_seq_xor_2``
     - XOR2x1_ASAP7_75t_R
     - 46.980
     - 277.290
   * - ``spare_seq_xor_3``
     - XOR2x1_ASAP7_75t_R
     - 56.484
     - 278.640
   * - ``spare_seq_xor_4``
     - XOR2x1_ASAP7_75t_R
     - 49.734
     - 279.720
   * - ``spare_seq_xor_5``
     - XOR2x1_ASAP7_75t_R
     - 49.788
     - 280.800
   * - ``spare_seq_xor_6``
     - XOR2x1_ASAP7_75t_R
     - 54.702
     - 281.880
   * - ``spare_seq_xor_7``
     - XOR2x1_ASAP7_75t_R
     - 46.008
     - 283.770

