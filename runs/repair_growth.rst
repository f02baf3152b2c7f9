Growth of the repair's cells against release 1.3.1
==================================================

Run 56 (``run56.instances.tsv``) against run 62 (``run62.instances.tsv``), by group and by the stage that inserted each cell.

Logic rebuilt by repair: 777 to 956
-----------------------------------

The growth lies in the predictor and checker (141 to 448) while the host and status fall by 98, all of it by setup repair: 416 cones were rebuilt at placement against 369 and 49 after global routing against 11. The predictor's adders were rebuilt for timing rather than buffered; why the derivative's predictor needs more of it was not traced further.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 56
     - Run 62
     - Change
   * - 5_place
     - 252
     - 330
     - +78
   * - 6_2_repair
     - 508
     - 528
     - +20
   * - 7_global_route
     - 17
     - 98
     - +81

.. list-table::
   :header-rows: 1

   * - Group
     - Run 56
     - Run 62
     - Change
   * - predictor and checker
     - 141
     - 448
     - +307
   * - host and status
     - 523
     - 425
     - -98
   * - weight write inputs u_wbuf_2
     - 24
     - 0
     - -24
   * - other: unnamed logic
     - 20
     - 38
     - +18
   * - weight write inputs u_wbuf_3
     - 16
     - 0
     - -16
   * - other: sequencer
     - 4
     - 16
     - +12
   * - load port and write buses
     - 14
     - 4
     - -10
   * - weight write inputs u_wbuf_0
     - 10
     - 1
     - -9
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 13
     - 5
     - -8
   * - output drain and stream
     - 9
     - 16
     - +7
   * - weight write inputs u_wbuf_1
     - 2
     - 2
     - +0
   * - broadcast
     - 1
     - 1
     - +0

Hold cells: 2,171 to 2,547
--------------------------

Hold repair after the tree gives 402 more cells (2,000 endpoints under its margin against 1,627), in the predictor and checker (+160), the two wide macros' write inputs (+156, none in run 56), the output drain (+68) and the link (+67), while the read-to-spine bus falls by 119. The wide macros' write inputs lie twice as close together, so their write buses are short enough to need hold cells at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 56
     - Run 62
     - Change
   * - 6_2_repair
     - 1704
     - 2106
     - +402
   * - 7_global_route
     - 464
     - 438
     - -26
   * - 11_hold
     - 3
     - 3
     - +0

.. list-table::
   :header-rows: 1

   * - Group
     - Run 56
     - Run 62
     - Change
   * - predictor and checker
     - 111
     - 271
     - +160
   * - weight read to spine
     - 870
     - 751
     - -119
   * - weight write inputs u_wbuf_1
     - 0
     - 87
     - +87
   * - weight write inputs u_wbuf_0
     - 0
     - 69
     - +69
   * - output drain and stream
     - 1
     - 69
     - +68
   * - fabric link
     - 298
     - 365
     - +67
   * - host and status
     - 13
     - 39
     - +26
   * - load port and write buses
     - 516
     - 539
     - +23
   * - activation address and enables
     - 0
     - 19
     - +19
   * - scan
     - 355
     - 337
     - -18
   * - broadcast
     - 7
     - 1
     - -6

Load buffers: 840 to 1,407
--------------------------

Nearly all of it comes from the load repair after global routing (785 to 1,369), where the nets into or over blocks that the router's repair gives sharper edges rose from 790 to 1,533 and the slew misses from 176 to 385, so the wires over the tiles and the two wide macros are what it buffers; the predictor and checker take +290.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 56
     - Run 62
     - Change
   * - 5_place
     - 26
     - 16
     - -10
   * - 6_2_repair
     - 29
     - 22
     - -7
   * - 7_global_route
     - 785
     - 1369
     - +584

.. list-table::
   :header-rows: 1

   * - Group
     - Run 56
     - Run 62
     - Change
   * - predictor and checker
     - 91
     - 381
     - +290
   * - scan
     - 124
     - 184
     - +60
   * - tile-port weights, columns 2 and 3
     - 23
     - 81
     - +58
   * - fabric link
     - 104
     - 150
     - +46
   * - output drain and stream
     - 73
     - 118
     - +45
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 71
     - 114
     - +43
   * - weight write inputs u_wbuf_1
     - 45
     - 6
     - -39
   * - weight read outputs u_wbuf_0
     - 4
     - 37
     - +33
   * - weight read outputs u_wbuf_1
     - 1
     - 28
     - +27
   * - other: sequencer
     - 0
     - 21
     - +21
   * - host and status
     - 5
     - 25
     - +20
   * - broadcast
     - 65
     - 46
     - -19
   * - weight read outputs u_wbuf_2
     - 17
     - 0
     - -17
   * - weight read to spine
     - 47
     - 32
     - -15
   * - load port and write buses
     - 70
     - 79
     - +9
   * - weight write inputs u_wbuf_0
     - 59
     - 66
     - +7
   * - stall replicas
     - 1
     - 5
     - +4
   * - tile-port weights, columns 0 and 1
     - 27
     - 23
     - -4
   * - other: reset trees
     - 5
     - 8
     - +3
   * - weight write inputs u_wbuf_2
     - 3
     - 0
     - -3
   * - weight read outputs u_wbuf_3
     - 2
     - 0
     - -2
   * - activation address and enables
     - 1
     - 1
     - +0
   * - weight address and enables
     - 2
     - 2
     - +0

Length and max buffers: 189 to 322
----------------------------------

The growth is on the read outputs of u_wbuf_1 (16 to 195) and u_wbuf_0 (87 to 115), first at placement, where the load repair found 174 long wires against 78: each wide macro drives its 256 read outputs from one pin edge to read registers that the placer put in the spine, so the wires are longer than the four smaller macros' were.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 56
     - Run 62
     - Change
   * - 5_place
     - 39
     - 142
     - +103
   * - 6_2_repair
     - 2
     - 2
     - +0
   * - 7_global_route
     - 148
     - 178
     - +30

.. list-table::
   :header-rows: 1

   * - Group
     - Run 56
     - Run 62
     - Change
   * - weight read outputs u_wbuf_1
     - 16
     - 195
     - +179
   * - weight read outputs u_wbuf_0
     - 87
     - 115
     - +28
   * - weight read outputs u_wbuf_2
     - 24
     - 0
     - -24
   * - weight read outputs u_wbuf_3
     - 22
     - 0
     - -22
   * - load port and write buses
     - 11
     - 0
     - -11
   * - weight write inputs u_wbuf_0
     - 9
     - 0
     - -9
   * - tile configuration (scale, bias, shift and channel from the load port)
     - 8
     - 0
     - -8
   * - predictor and checker
     - 3
     - 10
     - +7
   * - weight read to spine
     - 4
     - 0
     - -4
   * - weight write inputs u_wbuf_1
     - 2
     - 0
     - -2
   * - weight write inputs u_wbuf_2
     - 1
     - 0
     - -1
   * - scan
     - 2
     - 1
     - -1
   * - broadcast
     - 0
     - 1
     - +1
