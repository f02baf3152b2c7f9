Setup and hold offsets of the repair stages
============================================

Offset is the stage's slack less sign-off's slack of the same endpoint, in ps, so a positive offset means that the stage was optimistic. Percentiles interpolate between ranks.

Endpoints matched

===  =========  ========  =====  ========  =======  =======
run  stage      check     stage  sign-off  matched  share
===  =========  ========  =====  ========  =======  =======
64   7_recover  setup SS  15785  15785     15785    100.00%
64   10_routed  setup SS  15785  15785     15785    100.00%
64   7_recover  hold FF   15781  15781     15781    100.00%
64   10_routed  hold FF   15781  15781     15781    100.00%
===  =========  ========  =====  ========  =======  =======

Endpoints on one side only

===  =====  =====  ====  =====  =====  ========
run  stage  check  side  cause  count  examples
===  =====  =====  ====  =====  =====  ========
===  =====  =====  ====  =====  =====  ========

Setup offsets at SS

===  =========  ========================  =====  ======  ====  ====  ====
run  stage      endpoints                 count  median  95%   99%   max
===  =========  ========================  =====  ======  ====  ====  ====
64   7_recover  all                       15785  -5.0    5.5   19.6  52.5
64   7_recover  governed (stage < 50 ps)  67     -24.5   -6.0  -2.7  -1.7
64   7_recover  sign-off < 40 ps          0
64   7_recover  stage < 60 ps             136    -24.5   -4.8  -2.2  2.5
64   10_routed  all                       15785  -2.2    3.6   9.6   48.6
64   10_routed  governed (stage < 35 ps)  0
64   10_routed  sign-off < 40 ps          0
64   10_routed  stage < 60 ps             49     -12.6   2.8   5.5   5.7
===  =========  ========================  =====  ======  ====  ====  ====

Margin from the governed endpoints

===  =========  ===  ========  ============  ======  ===========  =========================================
run  stage      aim  governed  worst offset  margin  below 25 ps  set by
===  =========  ===  ========  ============  ======  ===========  =========================================
64   7_recover  40   67        -1.7          15.0    yes          u_predictor.partial_high[1][22]$_DFF_P_/D
64   10_routed  25   0                       15.0    yes          none governed
===  =========  ===  ========  ============  ======  ===========  =========================================

Hold offsets at FF

===  =========  =============  =====  ======  ====  ====  ====
run  stage      endpoints      count  median  95%   99%   max
===  =========  =============  =====  ======  ====  ====  ====
64   7_recover  all            15781  1.0     17.3  32.8  77.9
64   7_recover  stage < 20 ps  778    0.0     4.4   6.5   12.1
64   10_routed  all            15781  0.7     4.6   8.9   16.8
64   10_routed  stage < 20 ps  844    0.3     3.1   5.1   14.6
===  =========  =============  =====  ======  ====  ====  ====

Run 64, 7_recover: most optimistic governed endpoints

=========================================  =====  ========  ======  ===========
endpoint                                   stage  sign-off  offset  group
=========================================  =====  ========  ======  ===========
u_predictor.partial_high[1][22]$_DFF_P_/D  44.5   46.2      -1.7    u_predictor
u_predictor.partial_high[0][22]$_DFF_P_/D  44.0   47.1      -3.2    u_predictor
u_predictor.partial_high[0][20]$_DFF_P_/D  40.8   44.1      -3.3    u_predictor
u_predictor.partial_high[0][23]$_DFF_P_/D  45.1   50.8      -5.7    u_predictor
u_predictor.partial_high[2][22]$_DFF_P_/D  45.4   52.4      -7.0    u_predictor
u_predictor.partial_high[0][21]$_DFF_P_/D  45.7   53.6      -7.9    u_predictor
u_predictor.partial_high[3][22]$_DFF_P_/D  42.3   51.8      -9.5    u_predictor
u_predictor.sum[45]$_DFF_P_/D              48.0   60.0      -12.0   u_predictor
u_predictor.partial_high[3][20]$_DFF_P_/D  47.0   60.1      -13.1   u_predictor
u_predictor.sum[127]$_DFF_P_/D             40.2   53.4      -13.1   u_predictor
u_predictor.sum[46]$_DFF_P_/D              38.3   51.6      -13.3   u_predictor
u_predictor.sum[35]$_DFF_P_/D              46.9   60.2      -13.3   u_predictor
u_predictor.sum[38]$_DFF_P_/D              48.9   62.4      -13.5   u_predictor
u_predictor.sum[34]$_DFF_P_/D              43.9   57.8      -13.9   u_predictor
u_predictor.sum[119]$_DFF_P_/D             38.6   52.8      -14.2   u_predictor
u_predictor.partial_high[0][19]$_DFF_P_/D  43.4   60.9      -17.4   u_predictor
u_predictor.partial_high[0][17]$_DFF_P_/D  37.4   55.0      -17.6   u_predictor
u_predictor.partial_low[3][19]$_DFF_P_/D   48.8   67.0      -18.2   u_predictor
u_predictor.partial_high[2][19]$_DFF_P_/D  48.3   66.7      -18.3   u_predictor
u_predictor.sum[47]$_DFF_P_/D              49.6   68.2      -18.6   u_predictor
=========================================  =====  ========  ======  ===========

Run 64, 10_routed: most optimistic governed endpoints

========  =====  ========  ======  =====
endpoint  stage  sign-off  offset  group
========  =====  ========  ======  =====
========  =====  ========  ======  =====

Run 64, 7_recover: most optimistic hold endpoints under 20 ps

==================================================  =====  ========  ======  ===========
endpoint                                            stage  sign-off  offset  group
==================================================  =====  ========  ======  ===========
u_checker.g_column[3].residual_pair[21]$_DFF_P_/SI  18.8   6.7       12.1    u_checker
u_link.u_stage_1.out_data[83]$_DFF_P_/D             19.6   11.2      8.4     u_link
u_tile_port_7.wt_data[6]$_DFF_P_/D                  18.7   11.8      7.0     u_tile_port
u_link.u_stage_1.out_data[26]$_DFF_P_/D             18.0   11.1      6.9     u_link
u_link.u_stage_1.out_data[91]$_DFF_P_/D             20.0   13.2      6.8     u_link
u_link.u_stage_1.out_data[9]$_DFF_P_/D              19.9   13.1      6.8     u_link
u_link.u_stage_1.out_data[260]$_DFF_P_/D            19.2   12.5      6.7     u_link
u_link.u_stage_1.out_data[93]$_DFF_P_/D             19.5   12.9      6.6     u_link
u_link.u_stage_1.out_data[94]$_DFF_P_/D             14.7   8.2       6.5     u_link
u_link.u_stage_1.out_data[4]$_DFF_P_/D              18.2   11.9      6.3     u_link
==================================================  =====  ========  ======  ===========

Run 64, 10_routed: most optimistic hold endpoints under 20 ps

==================================  =====  ========  ======  ===========
endpoint                            stage  sign-off  offset  group
==================================  =====  ========  ======  ===========
u_predictor.sum[191]$_DFF_P_/SI     19.0   4.5       14.6    u_predictor
u_predictor.sum[96]$_DFF_P_/D       18.0   5.9       12.0    u_predictor
u_predictor.act_high[19]$_DFF_P_/D  19.3   8.5       10.8    u_predictor
u_predictor.act_high[17]$_DFF_P_/D  18.3   7.6       10.7    u_predictor
u_predictor.act_high[22]$_DFF_P_/D  16.4   7.0       9.4     u_predictor
u_predictor.sum[15]$_DFF_P_/D       18.8   10.3      8.4     u_predictor
u_predictor.tail[176]$_DFF_P_/SI    17.5   9.3       8.2     u_predictor
u_load.bias_sum[12]$_DFF_P_/SI      19.8   14.1      5.7     u_load
u_load.bias_sum[6]$_DFF_P_/SI       18.4   13.2      5.2     u_load
u_checker.expected[18]$_DFF_P_/SI   18.4   13.3      5.0     u_checker
==================================  =====  ========  ======  ===========
