Setup and hold offsets of the repair stages
============================================

Offset is the stage's slack less sign-off's slack of the same endpoint, in ps, so a positive offset means that the stage was optimistic. Percentiles interpolate between ranks.

Endpoints matched

===============  ==============  ========  =====  ========  =======  =======
run              stage           check     stage  sign-off  matched  share
===============  ==============  ========  =====  ========  =======  =======
56               5_place         setup SS  15837  15837     15837    100.00%
56               6_2_repair      setup SS  15837  15837     15837    100.00%
56               7_global_route  setup SS  15837  15837     15837    100.00%
56               10_routed       setup SS  15837  15837     15837    100.00%
56               7_global_route  hold FF   15833  15833     15833    100.00%
56               10_routed       hold FF   15833  15833     15833    100.00%
56-signoff-tile  5_place         setup SS  15837  15837     15837    100.00%
56-signoff-tile  6_2_repair      setup SS  15837  15837     15837    100.00%
56-signoff-tile  7_global_route  setup SS  15837  15837     15837    100.00%
56-signoff-tile  10_routed       setup SS  15837  15837     15837    100.00%
56-signoff-tile  7_global_route  hold FF   15833  15833     15833    100.00%
56-signoff-tile  10_routed       hold FF   15833  15833     15833    100.00%
62               5_place         setup SS  15785  15785     15785    100.00%
62               6_2_repair      setup SS  15785  15785     15785    100.00%
62               7_global_route  setup SS  15785  15785     15785    100.00%
62               10_routed       setup SS  15785  15785     15785    100.00%
62               7_global_route  hold FF   15781  15781     15781    100.00%
62               10_routed       hold FF   15781  15781     15781    100.00%
===============  ==============  ========  =====  ========  =======  =======

Endpoints on one side only

===  =====  =====  ====  =====  =====  ========
run  stage  check  side  cause  count  examples
===  =====  =====  ====  =====  =====  ========
===  =====  =====  ====  =====  =====  ========

Setup offsets at SS

===============  ==============  ========================  =====  ======  =====  =====  =====
run              stage           endpoints                 count  median  95%    99%    max
===============  ==============  ========================  =====  ======  =====  =====  =====
56               5_place         all                       15837  21.1    138.2  178.5  405.4
56               5_place         governed (stage < 10 ps)  0
56               5_place         sign-off < 40 ps          2      108.3   108.7  108.7  108.7
56               5_place         stage < 60 ps             12     -22.0   -3.3   -2.5   -2.3
56               6_2_repair      all                       15837  -0.4    43.2   104.9  173.1
56               6_2_repair      governed (stage < 35 ps)  6      -54.6   -41.7  -41.6  -41.5
56               6_2_repair      sign-off < 40 ps          2      113.9   118.3  118.7  118.8
56               6_2_repair      stage < 60 ps             20     -43.8   -11.3  -7.5   -6.6
56               7_global_route  all                       15837  -2.6    15.0   28.5   89.2
56               7_global_route  governed (stage < 35 ps)  0
56               7_global_route  sign-off < 40 ps          2      88.3    89.1   89.2   89.2
56               7_global_route  stage < 60 ps             56     -19.0   -6.0   -5.4   -5.3
56               10_routed       all                       15837  -1.7    10.4   36.6   95.0
56               10_routed       governed (stage < 35 ps)  0
56               10_routed       sign-off < 40 ps          2      89.4    91.2   91.3   91.4
56               10_routed       stage < 60 ps             21     -6.6    -4.9   -4.5   -4.4
56-signoff-tile  5_place         all                       15837  21.6    137.5  178.1  405.4
56-signoff-tile  5_place         governed (stage < 10 ps)  3      -59.2   -58.6  -58.5  -58.5
56-signoff-tile  5_place         sign-off < 40 ps          2      -10.4   -10.2  -10.2  -10.2
56-signoff-tile  5_place         stage < 60 ps             18     -22.0   -3.9   -2.7   -2.3
56-signoff-tile  6_2_repair      all                       15837  -0.6    38.8   101.0  173.1
56-signoff-tile  6_2_repair      governed (stage < 35 ps)  14     -57.2   -13.2  -8.0   -6.6
56-signoff-tile  6_2_repair      sign-off < 40 ps          2      -11.7   -7.1   -6.7   -6.6
56-signoff-tile  6_2_repair      stage < 60 ps             30     -50.6   -8.9   -6.6   -6.6
56-signoff-tile  7_global_route  all                       15837  -3.0    10.3   17.0   47.7
56-signoff-tile  7_global_route  governed (stage < 35 ps)  8      -50.1   -39.3  -38.8  -38.7
56-signoff-tile  7_global_route  sign-off < 40 ps          2      -39.6   -38.8  -38.7  -38.7
56-signoff-tile  7_global_route  stage < 60 ps             66     -20.5   -6.1   -5.4   -5.3
56-signoff-tile  10_routed       all                       15837  -1.8    3.8    7.3    22.8
56-signoff-tile  10_routed       governed (stage < 35 ps)  8      -42.1   -36.0  -35.8  -35.7
56-signoff-tile  10_routed       sign-off < 40 ps          2      -39.9   -36.9  -36.7  -36.6
56-signoff-tile  10_routed       stage < 60 ps             30     -7.0    -5.1   -4.5   -4.4
62               5_place         all                       15785  18.9    133.8  181.5  445.5
62               5_place         governed (stage < 10 ps)  0
62               5_place         sign-off < 40 ps          0
62               5_place         stage < 60 ps             0
62               6_2_repair      all                       15785  -1.1    34.5   67.8   183.9
62               6_2_repair      governed (stage < 35 ps)  5      -48.6   -44.0  -44.0  -44.0
62               6_2_repair      sign-off < 40 ps          0
62               6_2_repair      stage < 60 ps             36     -43.5   -14.0  -9.1   -6.7
62               7_global_route  all                       15785  -3.2    8.5    22.9   52.6
62               7_global_route  governed (stage < 35 ps)  0
62               7_global_route  sign-off < 40 ps          0
62               7_global_route  stage < 60 ps             38     -24.2   -8.4   -3.2   -3.1
62               10_routed       all                       15785  -1.8    3.4    10.1   25.4
62               10_routed       governed (stage < 35 ps)  0
62               10_routed       sign-off < 40 ps          0
62               10_routed       stage < 60 ps             18     -13.4   -8.0   -7.6   -7.5
===============  ==============  ========================  =====  ======  =====  =====  =====

Margin from the governed endpoints

===============  ==============  ===  ========  ============  ======  ===========  ===========================================
run              stage           aim  governed  worst offset  margin  below 25 ps  set by
===============  ==============  ===  ========  ============  ======  ===========  ===========================================
56               5_place         0    0                       15.0    yes          none governed
56               6_2_repair      25   6         -41.5         15.0    yes          u_load.g_entry[0].entry_word[5]$_DFF_P_/D
56               7_global_route  25   0                       15.0    yes          none governed
56               10_routed       25   0                       15.0    yes          none governed
56-signoff-tile  5_place         0    3         -58.5         15.0    yes          scan_out[5]
56-signoff-tile  6_2_repair      25   14        -6.6          15.0    yes          scan_out[9]
56-signoff-tile  7_global_route  25   8         -38.7         15.0    yes          scan_out[9]
56-signoff-tile  10_routed       25   8         -35.7         15.0    yes          scan_out[21]
62               5_place         0    0                       15.0    yes          none governed
62               6_2_repair      25   5         -44.0         15.0    yes          u_load.g_entry[1].entry_target[0]$_DFF_P_/D
62               7_global_route  25   0                       15.0    yes          none governed
62               10_routed       25   0                       15.0    yes          none governed
===============  ==============  ===  ========  ============  ======  ===========  ===========================================

Hold offsets at FF

===============  ==============  =============  =====  ======  ====  ====  ====
run              stage           endpoints      count  median  95%   99%   max
===============  ==============  =============  =====  ======  ====  ====  ====
56               7_global_route  all            15833  0.5     9.6   16.8  40.8
56               7_global_route  stage < 20 ps  1290   0.5     6.5   9.1   14.3
56               10_routed       all            15833  0.5     5.4   11.3  22.8
56               10_routed       stage < 20 ps  1473   0.1     4.5   7.8   9.0
56-signoff-tile  7_global_route  all            15833  0.6     8.4   13.3  33.2
56-signoff-tile  7_global_route  stage < 20 ps  1244   0.5     6.5   9.2   14.3
56-signoff-tile  10_routed       all            15833  0.5     4.0   10.1  13.0
56-signoff-tile  10_routed       stage < 20 ps  1471   0.1     4.5   7.8   9.0
62               7_global_route  all            15781  0.6     12.1  22.5  40.9
62               7_global_route  stage < 20 ps  993    -2.4    3.1   6.6   9.4
62               10_routed       all            15781  0.5     4.4   12.1  16.4
62               10_routed       stage < 20 ps  823    0.4     2.5   5.4   13.6
===============  ==============  =============  =====  ======  ====  ====  ====

Run 56, 5_place: most optimistic governed endpoints

========  =====  ========  ======  =====
endpoint  stage  sign-off  offset  group
========  =====  ========  ======  =====
========  =====  ========  ======  =====

Run 56, 6_2_repair: most optimistic governed endpoints

===========================================  =====  ========  ======  ======
endpoint                                     stage  sign-off  offset  group
===========================================  =====  ========  ======  ======
u_load.g_entry[0].entry_word[5]$_DFF_P_/D    31.1   72.6      -41.5   u_load
u_load.g_entry[0].entry_word[4]$_DFF_P_/D    28.2   70.3      -42.1   u_load
u_load.g_entry[0].entry_word[6]$_DFF_P_/D    30.0   84.4      -54.4   u_load
u_load.g_entry[0].entry_word[7]$_DFF_P_/D    31.3   86.1      -54.8   u_load
u_load.g_entry[1].entry_target[0]$_DFF_P_/D  28.1   91.1      -63.0   u_load
u_load.g_entry[0].entry_target[0]$_DFF_P_/D  21.0   84.2      -63.2   u_load
===========================================  =====  ========  ======  ======

Run 56, 7_global_route: most optimistic governed endpoints

========  =====  ========  ======  =====
endpoint  stage  sign-off  offset  group
========  =====  ========  ======  =====
========  =====  ========  ======  =====

Run 56, 10_routed: most optimistic governed endpoints

========  =====  ========  ======  =====
endpoint  stage  sign-off  offset  group
========  =====  ========  ======  =====
========  =====  ========  ======  =====

Run 56, 7_global_route: most optimistic hold endpoints under 20 ps

====================================  =====  ========  ======  ===========
endpoint                              stage  sign-off  offset  group
====================================  =====  ========  ======  ===========
u_tile_port_7.wt_data[2]$_DFF_P_/D    19.8   5.5       14.3    u_tile_port
u_tile_port_0.wt_data[63]$_DFF_P_/D   18.2   7.0       11.2    u_tile_port
u_tile_port_7.bc_act[27]$_DFF_P_/SI   18.4   7.2       11.2    u_tile_port
u_tile_port_7.wt_data[32]$_DFF_P_/D   19.2   8.1       11.1    u_tile_port
u_tile_port_7.wt_data[19]$_DFF_P_/D   17.9   7.2       10.8    u_tile_port
u_tile_port_0.wt_data[33]$_DFF_P_/D   19.7   9.0       10.6    u_tile_port
u_checker.total_pixel_end$_DFF_P_/SI  16.4   6.0       10.4    u_checker
u_tile_port_7.wt_data[32]$_DFF_P_/SI  18.7   8.3       10.4    u_tile_port
u_tile_port_0.wt_data[37]$_DFF_P_/D   17.1   7.0       10.1    u_tile_port
u_tile_port_0.wt_data[43]$_DFF_P_/D   17.6   7.7       10.0    u_tile_port
====================================  =====  ========  ======  ===========

Run 56, 10_routed: most optimistic hold endpoints under 20 ps

===================================  =====  ========  ======  ===========
endpoint                             stage  sign-off  offset  group
===================================  =====  ========  ======  ===========
u_tile_port_0.wt_data[62]$_DFF_P_/D  15.3   6.3       9.0     u_tile_port
u_tile_port_0.wt_data[43]$_DFF_P_/D  16.5   7.7       8.9     u_tile_port
u_tile_port_0.wt_data[39]$_DFF_P_/D  15.6   6.9       8.6     u_tile_port
u_tile_port_0.wt_data[14]$_DFF_P_/D  15.5   7.0       8.5     u_tile_port
u_tile_port_0.wt_data[36]$_DFF_P_/D  15.3   6.9       8.4     u_tile_port
u_tile_port_0.wt_data[59]$_DFF_P_/D  16.0   7.6       8.4     u_tile_port
u_tile_port_0.wt_data[53]$_DFF_P_/D  16.4   8.1       8.3     u_tile_port
u_tile_port_0.wt_data[15]$_DFF_P_/D  14.5   6.3       8.2     u_tile_port
u_tile_port_0.wt_data[37]$_DFF_P_/D  15.2   7.0       8.2     u_tile_port
u_tile_port_0.wt_data[63]$_DFF_P_/D  15.0   7.0       8.0     u_tile_port
===================================  =====  ========  ======  ===========

Run 56-signoff-tile, 5_place: most optimistic governed endpoints

============  =====  ========  ======  ===========
endpoint      stage  sign-off  offset  group
============  =====  ========  ======  ===========
scan_out[5]   3.9    62.4      -58.5   output port
scan_out[25]  -5.3   53.9      -59.2   output port
scan_out[21]  0.6    62.4      -61.9   output port
============  =====  ========  ======  ===========

Run 56-signoff-tile, 6_2_repair: most optimistic governed endpoints

===========================================  =====  ========  ======  ===========
endpoint                                     stage  sign-off  offset  group
===========================================  =====  ========  ======  ===========
scan_out[9]                                  25.9   32.5      -6.6    output port
scan_out[17]                                 17.1   33.8      -16.7   output port
u_load.g_entry[0].entry_word[5]$_DFF_P_/D    31.1   72.6      -41.5   u_load
u_load.g_entry[0].entry_word[4]$_DFF_P_/D    28.2   70.3      -42.1   u_load
scan_out[13]                                 21.2   66.0      -44.8   output port
u_load.g_entry[0].entry_word[6]$_DFF_P_/D    30.0   84.4      -54.4   u_load
u_load.g_entry[0].entry_word[7]$_DFF_P_/D    31.3   86.1      -54.8   u_load
scan_out[1]                                  -3.5   56.2      -59.6   output port
scan_out[29]                                 -2.7   60.0      -62.8   output port
u_load.g_entry[1].entry_target[0]$_DFF_P_/D  28.1   91.1      -63.0   u_load
u_load.g_entry[0].entry_target[0]$_DFF_P_/D  21.0   84.2      -63.2   u_load
scan_out[21]                                 -2.9   62.4      -65.3   output port
scan_out[5]                                  -5.2   62.4      -67.6   output port
scan_out[25]                                 -17.6  53.9      -71.5   output port
===========================================  =====  ========  ======  ===========

Run 56-signoff-tile, 7_global_route: most optimistic governed endpoints

============  =====  ========  ======  ===========
endpoint      stage  sign-off  offset  group
============  =====  ========  ======  ===========
scan_out[9]   -6.2   32.5      -38.7   output port
scan_out[17]  -6.6   33.8      -40.4   output port
scan_out[1]   14.9   56.2      -41.2   output port
scan_out[29]  14.8   60.0      -45.3   output port
scan_out[13]  11.0   66.0      -55.0   output port
scan_out[5]   1.4    62.4      -61.0   output port
scan_out[25]  -14.1  53.9      -68.1   output port
scan_out[21]  -6.7   62.4      -69.1   output port
============  =====  ========  ======  ===========

Run 56-signoff-tile, 10_routed: most optimistic governed endpoints

============  =====  ========  ======  ===========
endpoint      stage  sign-off  offset  group
============  =====  ========  ======  ===========
scan_out[21]  26.7   62.4      -35.7   output port
scan_out[17]  -2.8   33.8      -36.6   output port
scan_out[5]   23.7   62.4      -38.7   output port
scan_out[13]  24.2   66.0      -41.8   output port
scan_out[25]  11.4   53.9      -42.5   output port
scan_out[29]  17.0   60.0      -43.1   output port
scan_out[9]   -10.7  32.5      -43.2   output port
scan_out[1]   12.9   56.2      -43.3   output port
============  =====  ========  ======  ===========

Run 56-signoff-tile, 7_global_route: most optimistic hold endpoints under 20 ps

====================================  =====  ========  ======  ===========
endpoint                              stage  sign-off  offset  group
====================================  =====  ========  ======  ===========
u_tile_port_7.wt_data[2]$_DFF_P_/D    19.8   5.5       14.3    u_tile_port
u_tile_port_0.wt_data[63]$_DFF_P_/D   18.2   7.0       11.2    u_tile_port
u_tile_port_7.bc_act[27]$_DFF_P_/SI   18.4   7.2       11.2    u_tile_port
u_tile_port_7.wt_data[32]$_DFF_P_/D   19.2   8.1       11.1    u_tile_port
u_tile_port_7.wt_data[19]$_DFF_P_/D   17.9   7.2       10.8    u_tile_port
u_tile_port_0.wt_data[33]$_DFF_P_/D   19.7   9.0       10.6    u_tile_port
u_checker.total_pixel_end$_DFF_P_/SI  16.4   6.0       10.4    u_checker
u_tile_port_7.wt_data[32]$_DFF_P_/SI  18.7   8.3       10.4    u_tile_port
u_tile_port_0.wt_data[37]$_DFF_P_/D   17.1   7.0       10.1    u_tile_port
u_tile_port_0.wt_data[43]$_DFF_P_/D   17.6   7.7       10.0    u_tile_port
====================================  =====  ========  ======  ===========

Run 56-signoff-tile, 10_routed: most optimistic hold endpoints under 20 ps

===================================  =====  ========  ======  ===========
endpoint                             stage  sign-off  offset  group
===================================  =====  ========  ======  ===========
u_tile_port_0.wt_data[62]$_DFF_P_/D  15.3   6.3       9.0     u_tile_port
u_tile_port_0.wt_data[43]$_DFF_P_/D  16.5   7.7       8.9     u_tile_port
u_tile_port_0.wt_data[39]$_DFF_P_/D  15.6   6.9       8.6     u_tile_port
u_tile_port_0.wt_data[14]$_DFF_P_/D  15.5   7.0       8.5     u_tile_port
u_tile_port_0.wt_data[36]$_DFF_P_/D  15.3   6.9       8.4     u_tile_port
u_tile_port_0.wt_data[59]$_DFF_P_/D  16.0   7.6       8.4     u_tile_port
u_tile_port_0.wt_data[53]$_DFF_P_/D  16.4   8.1       8.3     u_tile_port
u_tile_port_0.wt_data[15]$_DFF_P_/D  14.5   6.3       8.2     u_tile_port
u_tile_port_0.wt_data[37]$_DFF_P_/D  15.2   7.0       8.2     u_tile_port
u_tile_port_0.wt_data[63]$_DFF_P_/D  15.0   7.0       8.0     u_tile_port
===================================  =====  ========  ======  ===========

Run 62, 5_place: most optimistic governed endpoints

========  =====  ========  ======  =====
endpoint  stage  sign-off  offset  group
========  =====  ========  ======  =====
========  =====  ========  ======  =====

Run 62, 6_2_repair: most optimistic governed endpoints

===========================================  =====  ========  ======  ===========
endpoint                                     stage  sign-off  offset  group
===========================================  =====  ========  ======  ===========
u_load.g_entry[1].entry_target[0]$_DFF_P_/D  25.2   69.2      -44.0   u_load
u_load.g_entry[0].entry_target[0]$_DFF_P_/D  31.7   76.0      -44.3   u_load
u_predictor.sum[94]$_DFF_P_/D                32.4   81.0      -48.6   u_predictor
u_load.g_entry[0].entry_word[6]$_DFF_P_/D    16.1   89.0      -72.9   u_load
u_predictor.sum[15]$_DFF_P_/D                27.7   119.7     -92.0   u_predictor
===========================================  =====  ========  ======  ===========

Run 62, 7_global_route: most optimistic governed endpoints

========  =====  ========  ======  =====
endpoint  stage  sign-off  offset  group
========  =====  ========  ======  =====
========  =====  ========  ======  =====

Run 62, 10_routed: most optimistic governed endpoints

========  =====  ========  ======  =====
endpoint  stage  sign-off  offset  group
========  =====  ========  ======  =====
========  =====  ========  ======  =====

Run 62, 7_global_route: most optimistic hold endpoints under 20 ps

===========================================  =====  ========  ======  =============
endpoint                                     stage  sign-off  offset  group
===========================================  =====  ========  ======  =============
u_predictor.sum[108]$_DFF_P_/D               19.4   10.1      9.4     u_predictor
u_link.u_stage_1.out_data[200]$_DFF_P_/D     19.2   10.6      8.6     u_link
u_link.u_stage_1.out_data[231]$_DFF_P_/D     19.0   11.1      7.9     u_link
u_weight_path.wsum_read_word[12]$_DFF_P_/SI  16.5   8.8       7.7     u_weight_path
u_checker.expected[18]$_DFF_P_/SI            18.7   11.5      7.2     u_checker
u_link.u_stage_1.out_data[99]$_DFF_P_/D      16.5   9.4       7.1     u_link
u_link.u_stage_1.out_data[59]$_DFF_P_/D      19.0   12.0      7.0     u_link
u_link.u_stage_1.out_data[34]$_DFF_P_/D      19.8   12.9      6.9     u_link
u_link.u_stage_1.out_data[70]$_DFF_P_/D      19.9   13.1      6.9     u_link
u_link.u_stage_1.out_data[260]$_DFF_P_/D     19.3   12.5      6.8     u_link
===========================================  =====  ========  ======  =============

Run 62, 10_routed: most optimistic hold endpoints under 20 ps

=========================================  =====  ========  ======  =============
endpoint                                   stage  sign-off  offset  group
=========================================  =====  ========  ======  =============
u_predictor.sum[95]$_DFF_P_/SI             19.6   6.0       13.6    u_predictor
u_weight_path.weight_spine[55]$_DFF_P_/D   19.4   9.8       9.5     u_weight_path
u_weight_path.weight_spine[12]$_DFF_P_/D   19.3   10.4      8.9     u_weight_path
u_weight_path.weight_spine[9]$_DFF_P_/D    19.5   10.7      8.8     u_weight_path
u_weight_path.weight_spine[28]$_DFF_P_/D   19.4   10.7      8.7     u_weight_path
u_weight_path.weight_spine[24]$_DFF_P_/D   19.6   11.0      8.7     u_weight_path
u_weight_path.weight_spine[7]$_DFF_P_/D    14.2   5.6       8.6     u_weight_path
u_weight_path.weight_spine[52]$_DFF_P_/D   18.9   10.5      8.4     u_weight_path
u_weight_path.weight_spine[16]$_DFF_P_/SI  18.9   13.3      5.6     u_weight_path
u_checker.expected[18]$_DFF_P_/SI          16.3   11.5      4.8     u_checker
=========================================  =====  ========  ======  =============
