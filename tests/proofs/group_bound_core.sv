module group_bound_core
  import mxu_pkg::*;
(
  input  logic                                              core_clk,
  input  logic                                              core_rst_n,
  input  logic                                              stall,
  input  logic                                              start,
  input  logic                                              cfg_window,
  input  logic [5:0]                                        cfg_words,
  input  logic [10:0]                                       cfg_width,
  input  logic [10:0]                                       cfg_height,
  input  logic                                              load_empty_next,
  input  logic                                              group_checked,
  input  logic                                              out_empty,
  input  logic [ACT_SRAMS-1:0][TILE_CHANNELS*ACT_WIDTH-1:0] read_data,
  input  logic [WSUM_WIDTH-1:0]                             step_ws,
  input  logic [CHECK_WIDTH-1:0]                            bias_sum,
  input  logic [SHIFT_WIDTH-1:0]                            cfg_shift,
  input  logic                                              cfg_inject,
  input  logic [5:0]                                        cfg_inject_bit,
  input  logic                                              drain_valid,
  input  logic [TILES*ACT_WIDTH-1:0]                        drain_q,
  input  logic [TILES*Z_WIDTH-1:0]                          drain_residual,
  output logic                                              head_release,
  output logic                                              fault_valid,
  output logic                                              total_valid,
  output logic                                              total_group_end,
  output logic [4:0]                                        total_beat,
  output logic                                              pixel_valid,
  output logic [4:0]                                        pixel_beat,
  output logic                                              compare_done,
  output logic                                              push,
  output logic                                              total_pixel_end,
  output logic [GROUP_WIDTH-1:0]                            expected_group,
  output logic [GROUP_WIDTH-1:0]                            fault_group,
  output logic                                              busy,
  output logic                                              start_ready,
  output logic [2:0]                                        phase,
  output logic                                              preparing,
  output logic [10:0]                                       width,
  output logic [10:0]                                       height,
  output logic [10:0]                                       column,
  output logic [10:0]                                       row,
  output logic                                              at_right,
  output logic                                              at_bottom,
  output logic                                              seq_last,
  output logic [7:0]                                        lasts,
  output logic [GROUP_WIDTH-1:0]                            group,
  output logic                                              head_valid,
  output logic [GROUP_WIDTH-1:0]                            head_group,
  output logic                                              tail_valid,
  output logic [GROUP_WIDTH-1:0]                            tail_group
);

  logic                              seq_valid;
  logic                              seq_first;
  logic [2:0]                        seq_lane;
  logic [4:0]                        channel_word;
  logic [1:0]                        window_x;
  logic [1:0]                        window_y;
  logic [SRAM_ADDR_WIDTH-1:0]        row_offset;
  logic [1:0]                        column_phase;
  logic                              at_left;
  logic                              at_top;
  logic [SRAM_ADDR_WIDTH-1:0]        group_base;
  logic [5:0]                        words;
  logic [SRAM_ADDR_WIDTH-1:0]        words_negative;
  logic                              step_valid;
  logic                              step_first;
  logic                              step_last;
  logic [PIXELS*ACT_WIDTH-1:0]       step_act;
  logic [PIXELS*CHECK_WIDTH-1:0]     head_sum;

  // sequencer, feeder and predictor as the top connects them, with one stall for all three
  mxu_seq u_seq (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .stall           (stall),
    .start           (start),
    .cfg_window      (cfg_window),
    .cfg_words       (cfg_words),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .load_empty_next (load_empty_next),
    .group_checked   (group_checked),
    .out_empty       (out_empty),
    .busy            (busy),
    .start_ready     (start_ready),
    .pass_done       (),
    .step_valid      (seq_valid),
    .step_first      (seq_first),
    .step_last       (seq_last),
    .step_lane       (seq_lane),
    .channel_word    (channel_word),
    .window_x        (window_x),
    .window_y        (window_y),
    .row_offset      (row_offset),
    .column_phase    (column_phase),
    .at_left         (at_left),
    .at_right        (at_right),
    .at_top          (at_top),
    .at_bottom       (at_bottom),
    .group_base      (group_base),
    .words           (words),
    .words_negative  (words_negative),
    .weight_read     (),
    .weight_address  (),
    .wsum_read       (),
    .wsum_address    ()
  );

  mxu_feeder u_feeder (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .stall          (stall),
    .step_valid     (seq_valid),
    .step_first     (seq_first),
    .step_last      (seq_last),
    .step_lane      (seq_lane),
    .channel_word   (channel_word),
    .window_x       (window_x),
    .window_y       (window_y),
    .row_offset     (row_offset),
    .column_phase   (column_phase),
    .at_left        (at_left),
    .at_right       (at_right),
    .at_top         (at_top),
    .at_bottom      (at_bottom),
    .group_base     (group_base),
    .words          (words),
    .words_negative (words_negative),
    .read_enable    (),
    .read_address   (),
    .read_busy      (),
    .read_data      (read_data),
    .bc_valid       (step_valid),
    .bc_first       (step_first),
    .bc_last        (step_last),
    .bc_act         (step_act)
  );

  mxu_predictor u_predictor (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .start        (start),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .step_ws      (step_ws),
    .bias_sum     (bias_sum),
    .head_release (head_release),
    .head_sum     (head_sum),
    .head_group   (head_group)
  );

  mxu_checker u_checker (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .stall          (stall),
    .start          (start),
    .cfg_shift      (cfg_shift),
    .cfg_inject     (cfg_inject),
    .cfg_inject_bit (cfg_inject_bit),
    .drain_valid    (drain_valid),
    .drain_q        (drain_q),
    .drain_residual (drain_residual),
    .head_sum       (head_sum),
    .head_group     (head_group),
    .head_release   (head_release),
    .fault          (),
    .fault_valid    (fault_valid),
    .fault_group    (fault_group),
    .fault_pixels   (),
    .group_checked  ()
  );

  // state that the proof reads
  assign phase = u_seq.phase;
  assign preparing = u_seq.preparing;
  assign width = u_seq.width;
  assign height = u_seq.height;
  assign column = u_seq.column;
  assign row = u_seq.row;
  assign lasts = {u_feeder.last, step_last, u_predictor.input_last, u_predictor.partial_last, u_predictor.sum_done};
  assign group = u_predictor.group;
  assign total_valid = u_checker.total_valid;
  assign total_group_end = u_checker.total_group_end;
  assign total_beat = u_checker.total_beat;
  assign pixel_valid = u_checker.pixel_valid;
  assign pixel_beat = u_checker.pixel_beat;
  assign compare_done = u_checker.compare_done;
  assign push = u_predictor.push;
  assign total_pixel_end = u_checker.total_pixel_end;
  assign expected_group = u_checker.expected_group;
  assign head_valid = u_predictor.head_valid;
  assign tail_valid = u_predictor.tail_valid;
  assign tail_group = u_predictor.tail_group;

endmodule
