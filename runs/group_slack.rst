Sign-off's worst slack by endpoint group
========================================

Each endpoint group's worst slack in the functional mode, from sign-off's timing runs ``run62/signoff/mxu_wide_1200`` (run 62) and ``run64/signoff/mxu_wide_1200`` (run 64); groups are told by the endpoint's instance name.

Worst setup at SS
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - run 62 (ps)
     - run 62's worst endpoint
     - run 64 (ps)
     - run 64's worst endpoint
   * - u_predictor
     - +53.9
     - ``u_predictor.sum[46]$_DFF_P_/D``
     - +44.1
     - ``u_predictor.partial_high[0][20]$_DFF_P_/D``
   * - u_checker
     - +72.2
     - ``u_checker.g_column[2].residual_pair[39]$_DFF_P_/D``
     - +55.3
     - ``u_checker.pixel_sum[46]$_DFF_P_/D``
   * - u_load
     - +60.9
     - ``u_load.g_entry[1].entry_target[1]$_DFF_P_/D``
     - +63.2
     - ``u_load.g_entry[1].entry_target[1]$_DFF_P_/D``
   * - u_out
     - +66.9
     - ``u_out.u_skid_gate.u_icg/ENA``
     - +81.9
     - ``u_out.u_skid_gate.u_icg/ENA``
   * - tile pins
     - +90.3
     - ``u_tile_5/scan_in[3]``
     - +106.3
     - ``u_tile_5/stall``
   * - u_seq
     - +93.5
     - ``u_seq.start_ready$_DFF_P_/D``
     - +100.7
     - ``u_seq.start_ready$_DFF_P_/D``
   * - u_tile_port
     - +112.2
     - ``u_tile_port_7.u_cfg_gate.u_icg/ENA``
     - +94.0
     - ``u_tile_port_0.cfg_scale[7]$_DFF_P_/D``
   * - output port
     - +95.0
     - ``scan_out[25]``
     - +100.2
     - ``scan_out[17]``
   * - stall copies
     - +106.8
     - ``u_out.stall_tile[3]$_SDFF_PP0_/D``
     - +98.3
     - ``u_out.stall_tile[3]$_SDFF_PP0_/D``
   * - u_host
     - +121.5
     - ``u_host.u_start.u_copy_gate.u_icg/ENA``
     - +106.1
     - ``u_host.u_status.fault_count[1]$_DFF_P_/D``
   * - u_wbuf
     - +107.5
     - ``u_wbuf_0.u_macro/wd_in[233]``
     - +146.1
     - ``u_wbuf_0.u_macro/wd_in[234]``
   * - u_abuf
     - +135.4
     - ``u_abuf_3.u_macro/addr_in[1]``
     - +117.6
     - ``u_abuf_3.u_macro/addr_in[2]``
   * - u_feeder
     - +156.7
     - ``u_feeder.read_address[7]$_DFF_P_/D``
     - +147.8
     - ``u_feeder.bc_act[23]$_DFF_P_/D``
   * - u_weight_path
     - +222.1
     - ``u_weight_path.wsum_held$_DFFE_PP_/D``
     - +221.1
     - ``u_weight_path.weight_present$_DFFE_PP_/D``
   * - u_wsum
     - +258.8
     - ``u_wsum.u_macro/ce_in``
     - +232.5
     - ``u_wsum_port.ce_previous$_DFF_P_/D``
   * - u_drain_port
     - +371.6
     - ``u_drain_port_0.valid$_DFFE_PP_/D``
     - +274.4
     - ``u_drain_port_0.valid$_DFFE_PP_/D``
   * - u_status/u_resets
     - +291.5
     - ``u_resets.u_fab_in_core.meta$_DFF_P_/SI``
     - +289.0
     - ``u_resets.u_fab_in_core.meta$_DFF_P_/SI``
   * - u_link
     - +405.5
     - ``u_link.u_stage_1.u_data_gate.u_icg/ENA``
     - +406.2
     - ``u_link.u_stage_1.u_data_gate.u_icg/ENA``
   * - other
     - +560.5
     - ``spare_out_flop_5/SI``
     - +566.0
     - ``spare_out_flop_5/SI``

Worst hold at FF
----------------

.. list-table::
   :header-rows: 1

   * - Group
     - run 62 (ps)
     - run 62's worst endpoint
     - run 64 (ps)
     - run 64's worst endpoint
   * - u_predictor
     - +6.0
     - ``u_predictor.sum[95]$_DFF_P_/SI``
     - +4.5
     - ``u_predictor.sum[191]$_DFF_P_/SI``
   * - u_weight_path
     - +5.6
     - ``u_weight_path.weight_spine[7]$_DFF_P_/D``
     - +9.9
     - ``u_weight_path.wsum_read_word[12]$_DFF_P_/SI``
   * - u_checker
     - +11.0
     - ``u_checker.expected_group[11]$_DFF_P_/D``
     - +6.7
     - ``u_checker.g_column[3].residual_pair[21]$_DFF_P_/SI``
   * - u_load
     - +7.6
     - ``u_load.bias_sum[1]$_DFF_P_/SI``
     - +10.5
     - ``u_load.bias_sum[1]$_DFF_P_/SI``
   * - u_link
     - +8.0
     - ``u_link.u_stage_1.out_data[94]$_DFF_P_/D``
     - +8.2
     - ``u_link.u_stage_1.out_data[94]$_DFF_P_/D``
   * - u_tile_port
     - +12.1
     - ``u_tile_port_3.cfg_bias[9]$_DFF_P_/SI``
     - +10.1
     - ``u_tile_port_4.wt_data[21]$_DFF_P_/D``
   * - u_feeder
     - +10.3
     - ``u_feeder.word[240]$_DFF_P_/SI``
     - +10.9
     - ``u_feeder.word[52]$_DFF_P_/SI``
   * - u_host
     - +11.8
     - ``u_host.u_status.snapshot[9]$_DFF_P_/D``
     - +12.0
     - ``u_host.u_config.height[5]$_DFF_P_/SI``
   * - u_drain_port
     - +12.1
     - ``u_drain_port_4.residual[1]$_DFF_P_/SI``
     - +12.1
     - ``u_drain_port_4.residual[1]$_DFF_P_/SI``
   * - u_seq
     - +12.3
     - ``u_seq.width[0]$_DFFE_PP_/SI``
     - +12.2
     - ``u_seq.width[0]$_DFFE_PP_/SI``
   * - other
     - +13.8
     - ``spare_host_flop_3/SI``
     - +13.8
     - ``spare_host_flop_3/SI``
   * - u_wbuf
     - +14.2
     - ``u_wbuf_port_0.ce_previous$_DFF_P_/SI``
     - +15.6
     - ``u_wbuf_port_0.ce_previous$_DFF_P_/SI``
   * - u_abuf
     - +15.4
     - ``u_abuf_port_3.addr_previous[4]$_DFF_P_/SI``
     - +15.1
     - ``u_abuf_port_3.addr_previous[4]$_DFF_P_/SI``
   * - stall copies
     - +15.6
     - ``u_out.stall_tile[2]$_SDFF_PP0_/SI``
     - +15.6
     - ``u_out.stall_tile[2]$_SDFF_PP0_/SI``
   * - u_status/u_resets
     - +16.2
     - ``u_resets.u_fab_in_fab.meta$_DFF_P_/SI``
     - +23.1
     - ``u_resets.u_fab_in_core.rst_n_out$_DFF_P_/SI``
   * - u_wsum
     - +16.6
     - ``u_wsum_port.addr_previous[1]$_DFF_P_/SI``
     - +16.8
     - ``u_wsum_port.addr_previous[1]$_DFF_P_/SI``
   * - u_out
     - +18.5
     - ``u_out.out_data[20]$_DFF_P_/SI``
     - +18.0
     - ``u_out.out_data[24]$_DFF_P_/SI``
   * - tile pins
     - +52.0
     - ``u_tile_6/cfg_channel[2]``
     - +56.9
     - ``u_tile_4/cfg_bias[10]``
   * - output port
     - +52.5
     - ``ahb_hrdata[3]``
     - +52.2
     - ``ahb_hrdata[3]``
