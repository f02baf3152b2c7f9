Repair cells of run 64 (mxu_wide_1200, commit 0a01fc5)
======================================================

Every repair buffer, hold cell and rebuilt cell of ``build/mxu_wide_1200/final.odb`` (8,545 cells), attributed to its origin, stage, group and timing. The counts by origin equal the cell count's.

Cells by origin and stage
-------------------------

A cell counts at the first stage whose database holds its name, or at a later one where the name comes back with another master or with none of its nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - rebuffer
     - load
     - max
     - hold
     - rebuilt
     - input
     - output
     - All
   * - 4_global_place
     - 1,811
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,811
   * - 5_place
     - 76
     - 2
     - 5
     - 0
     - 330
     - 311
     - 433
     - 1,157
   * - 6_2_repair
     - 25
     - 3
     - 0
     - 2,106
     - 528
     - 0
     - 0
     - 2,662
   * - 7_global_route
     - 48
     - 518
     - 85
     - 438
     - 98
     - 0
     - 0
     - 1,187
   * - 7_recover
     - 1,333
     - 361
     - 1
     - 25
     - 0
     - 0
     - 0
     - 1,720
   * - 11_hold
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
     - 0
     - 8
   * - all
     - 3,293
     - 884
     - 91
     - 2,577
     - 956
     - 311
     - 433
     - 8,545

.. list-table::
   :header-rows: 1

   * - Stage
     - Command (by name prefix)
     - Cells
   * - 4_global_place
     - timing-driven placement's repair
     - 1,811
   * - 5_place
     - buffer_ports
     - 744
   * - 5_place
     - repair_design
     - 7
   * - 5_place
     - repair_timing -setup
     - 406
   * - 6_2_repair
     - repair_design
     - 3
   * - 6_2_repair
     - repair_timing -setup
     - 553
   * - 6_2_repair
     - repair_timing -hold
     - 2,106
   * - 7_global_route
     - repair_design
     - 603
   * - 7_global_route
     - repair_timing -setup
     - 146
   * - 7_global_route
     - repair_timing -hold
     - 438
   * - 7_recover
     - buffer recovery, put back
     - 1,695
   * - 7_recover
     - repair_timing -hold
     - 25
   * - 11_hold
     - routed hold repair
     - 8

Cells by group and origin
-------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - rebuffer
     - load
     - max
     - hold
     - rebuilt
     - input
     - output
     - All
   * - predictor and checker
     - 1,081
     - 296
     - 1
     - 282
     - 447
     - 0
     - 1
     - 2,108
   * - fabric link
     - 363
     - 71
     - 0
     - 365
     - 0
     - 0
     - 289
     - 1,088
   * - scan
     - 469
     - 112
     - 1
     - 339
     - 0
     - 10
     - 42
     - 973
   * - load port and write buses
     - 101
     - 34
     - 0
     - 510
     - 4
     - 268
     - 1
     - 918
   * - weight read to spine
     - 111
     - 15
     - 0
     - 766
     - 0
     - 0
     - 0
     - 892
   * - host and status
     - 47
     - 22
     - 0
     - 39
     - 425
     - 30
     - 34
     - 597
   * - weight write inputs u_wbuf_1
     - 310
     - 6
     - 0
     - 184
     - 6
     - 0
     - 0
     - 506
   * - output drain and stream
     - 144
     - 107
     - 0
     - 69
     - 16
     - 0
     - 66
     - 402
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 169
     - 74
     - 0
     - 1
     - 3
     - 0
     - 0
     - 247
   * - broadcast
     - 163
     - 21
     - 0
     - 3
     - 1
     - 0
     - 0
     - 188
   * - tile-port weights, columns 2 and 3
     - 89
     - 43
     - 0
     - 0
     - 0
     - 0
     - 0
     - 132
   * - tile-port weights, columns 0 and 1
     - 102
     - 23
     - 0
     - 0
     - 0
     - 0
     - 0
     - 125
   * - other: sequencer
     - 43
     - 21
     - 0
     - 0
     - 16
     - 0
     - 0
     - 80
   * - weight read outputs u_wbuf_1
     - 6
     - 8
     - 63
     - 0
     - 0
     - 0
     - 0
     - 77
   * - activation address and enables
     - 30
     - 1
     - 0
     - 19
     - 0
     - 0
     - 0
     - 50
   * - weight read outputs u_wbuf_0
     - 2
     - 20
     - 26
     - 0
     - 0
     - 0
     - 0
     - 48
   * - other: unnamed logic
     - 0
     - 0
     - 0
     - 0
     - 38
     - 0
     - 0
     - 38
   * - other: reset trees
     - 32
     - 3
     - 0
     - 0
     - 0
     - 2
     - 0
     - 37
   * - weight write inputs u_wbuf_0
     - 14
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 18
   * - stall replicas
     - 7
     - 3
     - 0
     - 0
     - 0
     - 1
     - 0
     - 11
   * - weight address and enables
     - 10
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10

Cells by group and stage
------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - 4_global_place
     - 5_place
     - 6_2_repair
     - 7_global_route
     - 7_recover
     - 11_hold
   * - predictor and checker
     - 755
     - 243
     - 261
     - 526
     - 318
     - 5
   * - fabric link
     - 303
     - 290
     - 364
     - 13
     - 118
     - 0
   * - scan
     - 71
     - 54
     - 291
     - 93
     - 463
     - 1
   * - load port and write buses
     - 49
     - 274
     - 504
     - 16
     - 75
     - 0
   * - weight read to spine
     - 46
     - 1
     - 602
     - 157
     - 86
     - 0
   * - host and status
     - 29
     - 154
     - 383
     - 19
     - 12
     - 0
   * - weight write inputs u_wbuf_1
     - 274
     - 9
     - 184
     - 3
     - 36
     - 0
   * - output drain and stream
     - 64
     - 83
     - 2
     - 153
     - 100
     - 0
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 33
     - 12
     - 5
     - 42
     - 155
     - 0
   * - broadcast
     - 67
     - 4
     - 2
     - 9
     - 104
     - 2
   * - tile-port weights, columns 2 and 3
     - 20
     - 4
     - 0
     - 4
     - 104
     - 0
   * - tile-port weights, columns 0 and 1
     - 16
     - 11
     - 0
     - 12
     - 86
     - 0
   * - other: sequencer
     - 40
     - 6
     - 10
     - 21
     - 3
     - 0
   * - weight read outputs u_wbuf_1
     - 4
     - 1
     - 0
     - 72
     - 0
     - 0
   * - activation address and enables
     - 23
     - 1
     - 19
     - 2
     - 5
     - 0
   * - weight read outputs u_wbuf_0
     - 2
     - 4
     - 0
     - 39
     - 3
     - 0
   * - other: unnamed logic
     - 0
     - 3
     - 35
     - 0
     - 0
     - 0
   * - other: reset trees
     - 7
     - 2
     - 0
     - 3
     - 25
     - 0
   * - weight write inputs u_wbuf_0
     - 0
     - 0
     - 0
     - 1
     - 17
     - 0
   * - stall replicas
     - 1
     - 1
     - 0
     - 2
     - 7
     - 0
   * - weight address and enables
     - 7
     - 0
     - 0
     - 0
     - 3
     - 0

Slack through the cells
-----------------------

Worst slack over each cell's outputs in the functional mode, on the final netlist with the tile's and SRAMs' views and sign-off's extraction, setup at SS and hold at FF (ps). A removal candidate is a repair buffer whose hold slack less its own FF delay (early, worst of rise and fall) stays at 4 ps or more and whose setup slack is at least 40 ps.

.. list-table::
   :header-rows: 1

   * - Group (setup at SS)
     - <15
     - 15-25
     - 25-40
     - 40-60
     - 60-100
     - >=100
     - unconstrained
   * - predictor and checker
     - 0
     - 0
     - 0
     - 72
     - 477
     - 1,559
     - 0
   * - fabric link
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,088
     - 0
   * - scan
     - 0
     - 0
     - 0
     - 3
     - 22
     - 562
     - 386
   * - load port and write buses
     - 0
     - 0
     - 0
     - 0
     - 33
     - 885
     - 0
   * - weight read to spine
     - 0
     - 0
     - 0
     - 0
     - 0
     - 892
     - 0
   * - host and status
     - 0
     - 0
     - 0
     - 0
     - 0
     - 597
     - 0
   * - weight write inputs u_wbuf_1
     - 0
     - 0
     - 0
     - 0
     - 3
     - 503
     - 0
   * - output drain and stream
     - 0
     - 0
     - 0
     - 0
     - 2
     - 400
     - 0
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 0
     - 0
     - 0
     - 0
     - 6
     - 241
     - 0
   * - broadcast
     - 0
     - 0
     - 0
     - 0
     - 0
     - 188
     - 0
   * - tile-port weights, columns 2 and 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 132
     - 0
   * - tile-port weights, columns 0 and 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 125
     - 0
   * - other: sequencer
     - 0
     - 0
     - 0
     - 0
     - 1
     - 79
     - 0
   * - weight read outputs u_wbuf_1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 77
     - 0
   * - activation address and enables
     - 0
     - 0
     - 0
     - 0
     - 0
     - 50
     - 0
   * - weight read outputs u_wbuf_0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 48
     - 0
   * - other: unnamed logic
     - 0
     - 0
     - 0
     - 0
     - 0
     - 38
     - 0
   * - other: reset trees
     - 0
     - 0
     - 0
     - 0
     - 0
     - 37
     - 0
   * - weight write inputs u_wbuf_0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 18
     - 0
   * - stall replicas
     - 0
     - 0
     - 0
     - 0
     - 3
     - 8
     - 0
   * - weight address and enables
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10
     - 0

.. list-table::
   :header-rows: 1

   * - Group (hold at FF)
     - <5
     - 5-10
     - 10-20
     - 20-40
     - >=40
     - unconstrained
     - Repair buffers
     - Candidates
   * - predictor and checker
     - 0
     - 2
     - 36
     - 339
     - 1,731
     - 0
     - 1,379
     - 1,360
   * - fabric link
     - 0
     - 2
     - 290
     - 362
     - 434
     - 0
     - 723
     - 461
   * - scan
     - 1
     - 1
     - 68
     - 252
     - 265
     - 386
     - 634
     - 244
   * - load port and write buses
     - 0
     - 0
     - 11
     - 802
     - 105
     - 0
     - 404
     - 391
   * - weight read to spine
     - 0
     - 0
     - 124
     - 632
     - 136
     - 0
     - 126
     - 122
   * - host and status
     - 0
     - 0
     - 0
     - 71
     - 526
     - 0
     - 133
     - 133
   * - weight write inputs u_wbuf_1
     - 0
     - 0
     - 17
     - 322
     - 167
     - 0
     - 316
     - 233
   * - output drain and stream
     - 0
     - 0
     - 0
     - 72
     - 330
     - 0
     - 317
     - 317
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 0
     - 0
     - 0
     - 5
     - 242
     - 0
     - 243
     - 241
   * - broadcast
     - 0
     - 5
     - 4
     - 14
     - 165
     - 0
     - 184
     - 168
   * - tile-port weights, columns 2 and 3
     - 0
     - 0
     - 0
     - 0
     - 132
     - 0
     - 132
     - 132
   * - tile-port weights, columns 0 and 1
     - 0
     - 0
     - 0
     - 0
     - 125
     - 0
     - 125
     - 125
   * - other: sequencer
     - 0
     - 0
     - 0
     - 2
     - 78
     - 0
     - 64
     - 64
   * - weight read outputs u_wbuf_1
     - 0
     - 0
     - 0
     - 0
     - 77
     - 0
     - 77
     - 77
   * - activation address and enables
     - 0
     - 0
     - 3
     - 36
     - 11
     - 0
     - 31
     - 25
   * - weight read outputs u_wbuf_0
     - 0
     - 0
     - 0
     - 0
     - 48
     - 0
     - 48
     - 48
   * - other: unnamed logic
     - 0
     - 0
     - 0
     - 0
     - 38
     - 0
     - 0
     - 0
   * - other: reset trees
     - 0
     - 0
     - 0
     - 0
     - 35
     - 2
     - 37
     - 35
   * - weight write inputs u_wbuf_0
     - 0
     - 0
     - 0
     - 1
     - 17
     - 0
     - 18
     - 17
   * - stall replicas
     - 0
     - 0
     - 0
     - 0
     - 11
     - 0
     - 11
     - 11
   * - weight address and enables
     - 0
     - 0
     - 0
     - 5
     - 5
     - 0
     - 10
     - 9

Candidates by origin: input 304, load 854, max 91, output 433, rebuffer 2,531, 4,213 in all.

Repair buffers that sizing turned into delay cells (HB) by the final layout: input 96, load 505, max 90, rebuffer 1,240.

Wires of the buffered nets
--------------------------

The nets on the pins of the repair's cells in the ten largest groups. Routed length and layers are read from ``build/mxu_wide_1200/final.def``, resistance is the sum of each net's resistors in sign-off's extraction ``build/mxu_wide_1200/final_signoff/parasitics/SS.spef`` against the placement estimate of the final layout and, for the nets that exist there, of 6_2_repair. Nets without routed wire (a pin on a cell's abutment) are left out of the ratios.

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - R ratio median
     - R ratio p90
     - against 6_2_repair (nets)
     - Length median (µm)
     - Length p90 (µm)
     - % M2
     - % M3
     - % M4
     - % M5
     - % M6
     - % M7
   * - predictor and checker
     - 3,934
     - 0.54
     - 1.07
     - 0.52 (3126)
     - 0.9
     - 20.5
     - 12
     - 13
     - 17
     - 8
     - 18
     - 31
   * - fabric link
     - 1,804
     - 1.25
     - 2.16
     - 1.29 (1673)
     - 25.4
     - 47.7
     - 24
     - 2
     - 44
     - 1
     - 28
     - 0
   * - scan
     - 1,372
     - 0.75
     - 1.30
     - 0.69 (808)
     - 6.4
     - 90.4
     - 9
     - 17
     - 10
     - 14
     - 14
     - 35
   * - load port and write buses
     - 1,283
     - 0.90
     - 1.43
     - 0.78 (1198)
     - 1.8
     - 32.1
     - 5
     - 14
     - 16
     - 22
     - 32
     - 11
   * - weight read to spine
     - 1,653
     - 0.59
     - 1.27
     - 0.63 (1412)
     - 0.9
     - 14.2
     - 7
     - 26
     - 8
     - 16
     - 5
     - 38
   * - host and status
     - 965
     - 0.63
     - 1.13
     - 0.62 (934)
     - 1.6
     - 8.8
     - 18
     - 24
     - 13
     - 17
     - 8
     - 21
   * - weight write inputs u_wbuf_1
     - 731
     - 0.94
     - 1.58
     - 0.93 (692)
     - 2.6
     - 154.2
     - 2
     - 7
     - 16
     - 13
     - 48
     - 15
   * - output drain and stream
     - 745
     - 0.91
     - 1.44
     - 0.92 (501)
     - 3.4
     - 67.1
     - 5
     - 15
     - 7
     - 26
     - 4
     - 42
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 270
     - 1.20
     - 1.77
     - 0.63 (67)
     - 60.4
     - 146.9
     - 5
     - 6
     - 14
     - 14
     - 28
     - 33
   * - broadcast
     - 284
     - 1.08
     - 1.82
     - 0.60 (169)
     - 11.6
     - 160.6
     - 11
     - 8
     - 19
     - 13
     - 17
     - 33

Power by group and origin
-------------------------

Total power of each cell at TT under the workload, from ``build/signoff/mxu_wide_1200/power/instances.tsv`` (µW).

.. list-table::
   :header-rows: 1

   * - Group
     - rebuffer
     - load
     - max
     - hold
     - rebuilt
     - input
     - output
     - All
   * - predictor and checker
     - 559.9
     - 117.0
     - 0.4
     - 40.0
     - 101.9
     - 0.0
     - 0.0
     - 819.1
   * - fabric link
     - 253.0
     - 0.0
     - 0.0
     - 40.9
     - 0.0
     - 0.0
     - 0.1
     - 294.0
   * - scan
     - 5.8
     - 23.4
     - 2.7
     - 32.9
     - 0.0
     - 0.0
     - 6.7
     - 71.5
   * - load port and write buses
     - 91.5
     - 26.3
     - 0.0
     - 134.6
     - 0.6
     - 200.8
     - 0.1
     - 453.8
   * - weight read to spine
     - 177.1
     - 14.8
     - 0.0
     - 148.9
     - 0.0
     - 0.0
     - 0.0
     - 340.7
   * - host and status
     - 0.1
     - 0.2
     - 0.0
     - 0.0
     - 6.1
     - 1.9
     - 3.3
     - 11.5
   * - weight write inputs u_wbuf_1
     - 248.3
     - 4.9
     - 0.0
     - 19.4
     - 0.4
     - 0.0
     - 0.0
     - 273.0
   * - output drain and stream
     - 26.4
     - 14.2
     - 0.0
     - 1.6
     - 1.1
     - 0.0
     - 13.4
     - 56.7
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 73.8
     - 38.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 112.6
   * - broadcast
     - 302.0
     - 23.2
     - 0.0
     - 0.6
     - 0.4
     - 0.0
     - 0.0
     - 326.2
   * - tile-port weights, columns 2 and 3
     - 162.9
     - 76.8
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 239.7
   * - tile-port weights, columns 0 and 1
     - 233.5
     - 44.7
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 278.2
   * - other: sequencer
     - 0.6
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.6
   * - weight read outputs u_wbuf_1
     - 2.5
     - 4.8
     - 36.5
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 43.8
   * - activation address and enables
     - 10.8
     - 0.4
     - 0.0
     - 4.9
     - 0.0
     - 0.0
     - 0.0
     - 16.1
   * - weight read outputs u_wbuf_0
     - 0.9
     - 18.2
     - 15.6
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 34.6
   * - other: unnamed logic
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.3
     - 0.0
     - 0.0
     - 0.3
   * - other: reset trees
     - 0.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.4
   * - weight write inputs u_wbuf_0
     - 6.9
     - 2.5
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 9.3
   * - stall replicas
     - 0.1
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.1
   * - weight address and enables
     - 3.5
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 3.5
   * - all
     - 2159.8
     - 410.1
     - 55.3
     - 423.8
     - 110.7
     - 202.7
     - 23.5
     - 3385.8
