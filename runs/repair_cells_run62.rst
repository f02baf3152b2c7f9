Repair cells of run 62 (mxu_wide_1200, commit 5f1d28a)
======================================================

Every repair buffer, hold cell and rebuilt cell of ``build/mxu_wide_1200/final.odb`` (13,115 cells), attributed to its origin, stage, group and timing. The counts by origin equal the cell count's.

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
     - 6,256
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 6,256
   * - 5_place
     - 448
     - 16
     - 142
     - 0
     - 330
     - 311
     - 433
     - 1,680
   * - 6_2_repair
     - 228
     - 22
     - 2
     - 2,106
     - 528
     - 0
     - 0
     - 2,886
   * - 7_global_route
     - 207
     - 1,369
     - 178
     - 438
     - 98
     - 0
     - 0
     - 2,290
   * - 11_hold
     - 0
     - 0
     - 0
     - 3
     - 0
     - 0
     - 0
     - 3
   * - all
     - 7,139
     - 1,407
     - 322
     - 2,547
     - 956
     - 311
     - 433
     - 13,115

.. list-table::
   :header-rows: 1

   * - Stage
     - Command (by name prefix)
     - Cells
   * - 4_global_place
     - timing-driven placement's repair
     - 6,256
   * - 5_place
     - repair_timing -setup
     - 778
   * - 5_place
     - buffer_ports
     - 744
   * - 5_place
     - repair_design
     - 158
   * - 6_2_repair
     - repair_design
     - 24
   * - 6_2_repair
     - repair_timing -setup
     - 756
   * - 6_2_repair
     - repair_timing -hold
     - 2,106
   * - 7_global_route
     - repair_design
     - 1,547
   * - 7_global_route
     - repair_timing -setup
     - 305
   * - 7_global_route
     - repair_timing -hold
     - 438
   * - 11_hold
     - routed hold repair
     - 3

Names taken again: 4 at 5_place (other master or nets).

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
     - 1,640
     - 381
     - 10
     - 271
     - 448
     - 0
     - 1
     - 2,751
   * - fabric link
     - 1,202
     - 150
     - 0
     - 365
     - 0
     - 0
     - 289
     - 2,006
   * - scan
     - 931
     - 184
     - 1
     - 337
     - 0
     - 10
     - 42
     - 1,505
   * - load port and write buses
     - 295
     - 79
     - 0
     - 539
     - 4
     - 268
     - 1
     - 1,186
   * - weight read to spine
     - 198
     - 32
     - 0
     - 751
     - 0
     - 0
     - 0
     - 981
   * - weight write inputs u_wbuf_0
     - 593
     - 66
     - 0
     - 69
     - 1
     - 0
     - 0
     - 729
   * - output drain and stream
     - 446
     - 118
     - 0
     - 69
     - 16
     - 0
     - 66
     - 715
   * - host and status
     - 109
     - 25
     - 0
     - 39
     - 425
     - 30
     - 34
     - 662
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 402
     - 114
     - 0
     - 0
     - 5
     - 0
     - 0
     - 521
   * - broadcast
     - 359
     - 46
     - 1
     - 1
     - 1
     - 0
     - 0
     - 408
   * - tile-port weights, columns 2 and 3
     - 279
     - 81
     - 0
     - 0
     - 0
     - 0
     - 0
     - 360
   * - weight read outputs u_wbuf_1
     - 59
     - 28
     - 195
     - 0
     - 0
     - 0
     - 0
     - 282
   * - weight write inputs u_wbuf_1
     - 138
     - 6
     - 0
     - 87
     - 2
     - 0
     - 0
     - 233
   * - weight read outputs u_wbuf_0
     - 60
     - 37
     - 115
     - 0
     - 0
     - 0
     - 0
     - 212
   * - tile-port weights, columns 0 and 1
     - 173
     - 23
     - 0
     - 0
     - 0
     - 0
     - 0
     - 196
   * - other: sequencer
     - 82
     - 21
     - 0
     - 0
     - 16
     - 0
     - 0
     - 119
   * - activation address and enables
     - 63
     - 1
     - 0
     - 19
     - 0
     - 0
     - 0
     - 83
   * - other: reset trees
     - 64
     - 8
     - 0
     - 0
     - 0
     - 2
     - 0
     - 74
   * - other: unnamed logic
     - 0
     - 0
     - 0
     - 0
     - 38
     - 0
     - 0
     - 38
   * - weight address and enables
     - 30
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 32
   * - stall replicas
     - 16
     - 5
     - 0
     - 0
     - 0
     - 1
     - 0
     - 22

Cells by group and stage
------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - 4_global_place
     - 5_place
     - 6_2_repair
     - 7_global_route
     - 11_hold
   * - predictor and checker
     - 1,480
     - 303
     - 275
     - 690
     - 3
   * - fabric link
     - 1,200
     - 290
     - 365
     - 151
     - 0
   * - scan
     - 750
     - 94
     - 438
     - 223
     - 0
   * - load port and write buses
     - 265
     - 293
     - 537
     - 91
     - 0
   * - weight read to spine
     - 188
     - 8
     - 604
     - 181
     - 0
   * - weight write inputs u_wbuf_0
     - 518
     - 52
     - 81
     - 78
     - 0
   * - output drain and stream
     - 423
     - 89
     - 5
     - 198
     - 0
   * - host and status
     - 80
     - 170
     - 387
     - 25
     - 0
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 213
     - 84
     - 30
     - 194
     - 0
   * - broadcast
     - 308
     - 48
     - 6
     - 46
     - 0
   * - tile-port weights, columns 2 and 3
     - 232
     - 46
     - 1
     - 81
     - 0
   * - weight read outputs u_wbuf_1
     - 52
     - 67
     - 2
     - 161
     - 0
   * - weight write inputs u_wbuf_1
     - 133
     - 7
     - 87
     - 6
     - 0
   * - weight read outputs u_wbuf_0
     - 56
     - 71
     - 0
     - 85
     - 0
   * - tile-port weights, columns 0 and 1
     - 135
     - 38
     - 0
     - 23
     - 0
   * - other: sequencer
     - 80
     - 7
     - 11
     - 21
     - 0
   * - activation address and enables
     - 53
     - 5
     - 19
     - 6
     - 0
   * - other: reset trees
     - 49
     - 3
     - 3
     - 19
     - 0
   * - other: unnamed logic
     - 0
     - 3
     - 35
     - 0
     - 0
   * - weight address and enables
     - 28
     - 1
     - 0
     - 3
     - 0
   * - stall replicas
     - 13
     - 1
     - 0
     - 8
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
     - 22
     - 374
     - 2,355
     - 0
   * - fabric link
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2,006
     - 0
   * - scan
     - 0
     - 0
     - 0
     - 18
     - 52
     - 734
     - 701
   * - load port and write buses
     - 0
     - 0
     - 0
     - 0
     - 32
     - 1,154
     - 0
   * - weight read to spine
     - 0
     - 0
     - 0
     - 0
     - 0
     - 981
     - 0
   * - weight write inputs u_wbuf_0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 729
     - 0
   * - output drain and stream
     - 0
     - 0
     - 0
     - 0
     - 3
     - 712
     - 0
   * - host and status
     - 0
     - 0
     - 0
     - 0
     - 0
     - 662
     - 0
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 521
     - 0
   * - broadcast
     - 0
     - 0
     - 0
     - 0
     - 0
     - 408
     - 0
   * - tile-port weights, columns 2 and 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 360
     - 0
   * - weight read outputs u_wbuf_1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 282
     - 0
   * - weight write inputs u_wbuf_1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 233
     - 0
   * - weight read outputs u_wbuf_0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 212
     - 0
   * - tile-port weights, columns 0 and 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 196
     - 0
   * - other: sequencer
     - 0
     - 0
     - 0
     - 0
     - 1
     - 118
     - 0
   * - activation address and enables
     - 0
     - 0
     - 0
     - 0
     - 0
     - 83
     - 0
   * - other: reset trees
     - 0
     - 0
     - 0
     - 0
     - 9
     - 65
     - 0
   * - other: unnamed logic
     - 0
     - 0
     - 0
     - 0
     - 0
     - 38
     - 0
   * - weight address and enables
     - 0
     - 0
     - 0
     - 0
     - 0
     - 32
     - 0
   * - stall replicas
     - 0
     - 0
     - 0
     - 0
     - 2
     - 20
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
     - 0
     - 8
     - 354
     - 2,389
     - 0
     - 2,032
     - 2,027
   * - fabric link
     - 0
     - 6
     - 284
     - 366
     - 1,350
     - 0
     - 1,641
     - 1,374
   * - scan
     - 0
     - 2
     - 58
     - 284
     - 460
     - 701
     - 1,168
     - 462
   * - load port and write buses
     - 0
     - 0
     - 3
     - 875
     - 308
     - 0
     - 643
     - 621
   * - weight read to spine
     - 0
     - 2
     - 146
     - 612
     - 221
     - 0
     - 230
     - 225
   * - weight write inputs u_wbuf_0
     - 0
     - 0
     - 8
     - 196
     - 525
     - 0
     - 659
     - 619
   * - output drain and stream
     - 0
     - 0
     - 0
     - 80
     - 635
     - 0
     - 630
     - 630
   * - host and status
     - 0
     - 0
     - 0
     - 80
     - 582
     - 0
     - 198
     - 197
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 0
     - 0
     - 0
     - 16
     - 505
     - 0
     - 516
     - 515
   * - broadcast
     - 0
     - 0
     - 6
     - 19
     - 383
     - 0
     - 406
     - 399
   * - tile-port weights, columns 2 and 3
     - 0
     - 0
     - 0
     - 0
     - 360
     - 0
     - 360
     - 360
   * - weight read outputs u_wbuf_1
     - 0
     - 0
     - 0
     - 0
     - 282
     - 0
     - 282
     - 282
   * - weight write inputs u_wbuf_1
     - 0
     - 0
     - 7
     - 185
     - 41
     - 0
     - 144
     - 117
   * - weight read outputs u_wbuf_0
     - 0
     - 0
     - 0
     - 0
     - 212
     - 0
     - 212
     - 212
   * - tile-port weights, columns 0 and 1
     - 0
     - 0
     - 0
     - 0
     - 196
     - 0
     - 196
     - 196
   * - other: sequencer
     - 0
     - 0
     - 0
     - 3
     - 116
     - 0
     - 103
     - 103
   * - activation address and enables
     - 0
     - 0
     - 1
     - 45
     - 37
     - 0
     - 64
     - 61
   * - other: reset trees
     - 0
     - 0
     - 0
     - 0
     - 72
     - 2
     - 74
     - 72
   * - other: unnamed logic
     - 0
     - 0
     - 0
     - 0
     - 38
     - 0
     - 0
     - 0
   * - weight address and enables
     - 0
     - 0
     - 0
     - 17
     - 15
     - 0
     - 32
     - 31
   * - stall replicas
     - 0
     - 0
     - 0
     - 0
     - 22
     - 0
     - 22
     - 22

Candidates by origin: input 306, load 1,359, max 322, output 433, rebuffer 6,105, 8,525 in all.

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
     - 4,912
     - 0.58
     - 1.20
     - 0.58 (4265)
     - 1.3
     - 28.3
     - 13
     - 15
     - 22
     - 10
     - 14
     - 26
   * - fabric link
     - 3,216
     - 1.16
     - 1.98
     - 1.11 (3065)
     - 17.6
     - 42.9
     - 23
     - 2
     - 43
     - 1
     - 30
     - 0
   * - scan
     - 1,875
     - 0.76
     - 1.48
     - 0.73 (1646)
     - 8.4
     - 57.3
     - 10
     - 26
     - 13
     - 21
     - 11
     - 19
   * - load port and write buses
     - 1,594
     - 0.97
     - 1.45
     - 0.95 (1507)
     - 2.4
     - 32.1
     - 7
     - 17
     - 16
     - 23
     - 27
     - 10
   * - weight read to spine
     - 1,763
     - 0.62
     - 1.38
     - 0.66 (1584)
     - 1.2
     - 25.6
     - 7
     - 28
     - 9
     - 20
     - 5
     - 30
   * - weight write inputs u_wbuf_0
     - 903
     - 1.22
     - 1.59
     - 1.21 (822)
     - 32.9
     - 63.1
     - 4
     - 6
     - 18
     - 14
     - 51
     - 7
   * - output drain and stream
     - 1,245
     - 0.96
     - 1.60
     - 1.02 (1051)
     - 4.1
     - 52.2
     - 6
     - 26
     - 8
     - 29
     - 6
     - 26
   * - host and status
     - 1,055
     - 0.63
     - 1.16
     - 0.62 (1030)
     - 1.6
     - 9.5
     - 19
     - 27
     - 14
     - 21
     - 5
     - 14
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 572
     - 1.34
     - 1.86
     - 1.08 (376)
     - 37.8
     - 95.2
     - 8
     - 13
     - 19
     - 21
     - 16
     - 23
   * - broadcast
     - 551
     - 1.14
     - 1.74
     - 1.10 (505)
     - 26.4
     - 71.1
     - 10
     - 12
     - 20
     - 18
     - 16
     - 25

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
     - 880.0
     - 162.7
     - 22.2
     - 38.6
     - 98.4
     - 0.0
     - 0.0
     - 1201.8
   * - fabric link
     - 257.1
     - 0.6
     - 0.0
     - 40.9
     - 0.0
     - 0.0
     - 0.1
     - 298.7
   * - scan
     - 16.7
     - 32.5
     - 2.5
     - 32.8
     - 0.0
     - 0.0
     - 6.6
     - 91.2
   * - load port and write buses
     - 141.5
     - 23.1
     - 0.0
     - 136.2
     - 0.3
     - 203.6
     - 0.1
     - 504.7
   * - weight read to spine
     - 281.8
     - 31.4
     - 0.0
     - 146.5
     - 0.0
     - 0.0
     - 0.0
     - 459.6
   * - weight write inputs u_wbuf_0
     - 241.8
     - 24.7
     - 0.0
     - 3.4
     - 0.1
     - 0.0
     - 0.0
     - 269.9
   * - output drain and stream
     - 64.1
     - 15.1
     - 0.0
     - 1.6
     - 0.7
     - 0.0
     - 13.4
     - 94.8
   * - host and status
     - 2.1
     - 0.2
     - 0.0
     - 0.0
     - 4.8
     - 1.9
     - 3.3
     - 12.3
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 124.9
     - 47.6
     - 0.0
     - 0.0
     - 0.3
     - 0.0
     - 0.0
     - 172.7
   * - broadcast
     - 425.1
     - 41.2
     - 1.2
     - 0.2
     - 0.4
     - 0.0
     - 0.0
     - 468.1
   * - tile-port weights, columns 2 and 3
     - 389.7
     - 92.2
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 481.9
   * - weight read outputs u_wbuf_1
     - 70.3
     - 52.3
     - 305.2
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 427.9
   * - weight write inputs u_wbuf_1
     - 39.7
     - 1.6
     - 0.0
     - 14.0
     - 0.1
     - 0.0
     - 0.0
     - 55.4
   * - weight read outputs u_wbuf_0
     - 92.1
     - 67.5
     - 163.1
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 322.6
   * - tile-port weights, columns 0 and 1
     - 299.7
     - 43.7
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 343.5
   * - other: sequencer
     - 1.2
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 1.2
   * - activation address and enables
     - 24.4
     - 0.4
     - 0.0
     - 2.4
     - 0.0
     - 0.0
     - 0.0
     - 27.2
   * - other: reset trees
     - 0.6
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.7
   * - other: unnamed logic
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.3
     - 0.0
     - 0.0
     - 0.3
   * - weight address and enables
     - 14.7
     - 0.3
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 15.0
   * - stall replicas
     - 0.4
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.4
   * - all
     - 3367.8
     - 637.2
     - 494.2
     - 416.5
     - 105.3
     - 205.5
     - 23.4
     - 5249.9
