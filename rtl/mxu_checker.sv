module mxu_checker
  import mxu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          stall,
  input  logic                          start,
  input  logic [SHIFT_WIDTH-1:0]        cfg_shift,
  input  logic                          cfg_inject,
  input  logic [5:0]                    cfg_inject_bit,
  input  logic                          drain_valid,
  input  logic [TILES*ACT_WIDTH-1:0]    drain_q,
  input  logic [TILES*Z_WIDTH-1:0]      drain_residual,
  input  logic [PIXELS*CHECK_WIDTH-1:0] head_sum,
  input  logic [GROUP_WIDTH-1:0]        head_group,
  output logic                          head_release,
  output logic                          fault,
  output logic                          fault_valid,
  output logic [GROUP_WIDTH-1:0]        fault_group,
  output logic [2:0]                    fault_pixels,
  output logic                          group_checked
);

  localparam int BEATS = PIXELS * TILE_CHANNELS;
  localparam int BEAT_WIDTH = $clog2(BEATS);
  localparam int CHANNEL_WIDTH = $clog2(TILE_CHANNELS);
  localparam int Q_PAIR_WIDTH = ACT_WIDTH + 1;
  localparam int Q_WIDTH = Q_PAIR_WIDTH + $clog2(COLUMNS);
  localparam int RESIDUAL_PAIR_WIDTH = Z_WIDTH + 1;
  localparam int RESIDUAL_WIDTH = RESIDUAL_PAIR_WIDTH + $clog2(COLUMNS);
  localparam int COUNT_WIDTH = 3;

  logic advance;
  logic [SHIFT_WIDTH-1:0] shift;
  logic [BEAT_WIDTH-1:0] beat;

  logic column_valid;
  logic [BEAT_WIDTH-1:0] column_beat;
  logic signed [Q_WIDTH-1:0] column_q [COLUMNS];
  logic signed [RESIDUAL_WIDTH-1:0] column_residual [COLUMNS];

  logic signed [Q_WIDTH-1:0] q_total;
  logic signed [RESIDUAL_WIDTH-1:0] residual_total;
  logic total_valid;
  logic total_clk;
  logic [BEAT_WIDTH-1:0] total_beat;
  logic total_first;
  logic total_pixel_end;
  logic total_group_end;
  logic [CHECK_WIDTH-1:0] q_shifted;
  logic signed [RESIDUAL_WIDTH-1:0] residual;

  logic test_group;
  logic [CHECK_WIDTH-1:0] inject_mask;
  logic expected_clk;
  logic [CHECK_WIDTH-1:0] expected;
  logic [GROUP_WIDTH-1:0] expected_group;

  logic pixel_valid;
  logic pixel_clk;
  logic [BEAT_WIDTH-1:0] pixel_beat;
  logic [CHECK_WIDTH-1:0] pixel_base;
  logic [CHECK_WIDTH-1:0] pixel_sum;

  logic pixel_done;
  logic group_done;
  logic first_pixel;
  logic mismatch;
  logic compare_done;
  logic [COUNT_WIDTH-1:0] mismatch_count;

  logic faulted;
  logic record_clk;

  assign advance = ~stall;

  // shift of the running pass
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shift <= '0;
    end else begin
      shift <= cfg_shift;
    end
  end

  // position in the group
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat <= '0;
    end else if (drain_valid && advance) begin
      if (beat == BEAT_WIDTH'(BEATS - 1)) begin
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  // column sums of north and south tile
  // q and residual are summed apart, and q is shifted once after the columns are added,
  // since the sum of shifted q equals the shifted sum of q
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic signed [ACT_WIDTH-1:0] q_north;
    logic signed [ACT_WIDTH-1:0] q_south;
    logic signed [Z_WIDTH-1:0] residual_north;
    logic signed [Z_WIDTH-1:0] residual_south;
    logic column_clk;
    logic signed [Q_PAIR_WIDTH-1:0] q_pair;
    logic signed [RESIDUAL_PAIR_WIDTH-1:0] residual_pair;

    assign q_north = drain_q[c*ACT_WIDTH +: ACT_WIDTH];
    assign q_south = drain_q[(c+COLUMNS)*ACT_WIDTH +: ACT_WIDTH];
    assign residual_north = drain_residual[c*Z_WIDTH +: Z_WIDTH];
    assign residual_south = drain_residual[(c+COLUMNS)*Z_WIDTH +: Z_WIDTH];

    mxu_clock_gate u_column_gate (
      .clk         (core_clk),
      .enable      (drain_valid & advance),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      q_pair <= Q_PAIR_WIDTH'(q_north) + Q_PAIR_WIDTH'(q_south);
      residual_pair <= RESIDUAL_PAIR_WIDTH'(residual_north) + RESIDUAL_PAIR_WIDTH'(residual_south);
    end

    assign column_q[c] = Q_WIDTH'(q_pair);
    assign column_residual[c] = RESIDUAL_WIDTH'(residual_pair);
  end

  // sum of the columns
  always_comb begin
    q_total = '0;
    residual_total = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      q_total = q_total + column_q[c];
      residual_total = residual_total + column_residual[c];
    end
  end

  mxu_clock_gate u_total_gate (
    .clk         (core_clk),
    .enable      (column_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    q_shifted <= CHECK_WIDTH'(q_total) << shift;
    residual <= residual_total;
    total_beat <= column_beat;
    total_first <= column_beat[CHANNEL_WIDTH-1:0] == '0;
    total_pixel_end <= column_beat[CHANNEL_WIDTH-1:0] == '1;
    total_group_end <= column_beat == BEAT_WIDTH'(BEATS - 1);
  end

  // predicted sum of each pixel, taken while its last channel is added
  // the queue head is released as soon as the last pixel has taken its sum
  assign head_release = total_valid & total_group_end & advance;

  mxu_clock_gate u_expected_gate (
    .clk         (core_clk),
    .enable      (total_valid & total_pixel_end & advance),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  // self-test: one bit of every predicted sum of the pass's first group inverted
  // the first group ends with the release of the queue head, on the edge that takes its last sum
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      test_group <= 1'b0;
    end else if (start) begin
      test_group <= cfg_inject;
    end else if (head_release) begin
      test_group <= 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < CHECK_WIDTH; b++) begin
      inject_mask[b] = test_group & (cfg_inject_bit == 6'(b));
    end
  end

  always_ff @(posedge expected_clk) begin
    expected <= head_sum[total_beat[BEAT_WIDTH-1:CHANNEL_WIDTH]*CHECK_WIDTH +: CHECK_WIDTH] ^ inject_mask;
    expected_group <= head_group;
  end

  // sum over the channels of a pixel
  assign pixel_base = total_first ? '0 : pixel_sum;

  mxu_clock_gate u_pixel_gate (
    .clk         (core_clk),
    .enable      (total_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_sum <= pixel_base + q_shifted + CHECK_WIDTH'(residual);
    pixel_beat <= total_beat;
  end

  // stage control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      column_beat <= '0;
      column_valid <= 1'b0;
      total_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else if (advance) begin
      column_beat <= beat;
      column_valid <= drain_valid;
      total_valid <= column_valid;
      pixel_valid <= total_valid;
    end
  end

  // compare with the predicted sum
  assign pixel_done = pixel_valid & (pixel_beat[CHANNEL_WIDTH-1:0] == '1);
  assign group_done = pixel_done & (pixel_beat == BEAT_WIDTH'(BEATS - 1));
  assign first_pixel = pixel_beat[BEAT_WIDTH-1:CHANNEL_WIDTH] == '0;
  assign mismatch = pixel_sum != expected;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      compare_done <= 1'b0;
      mismatch_count <= '0;
    end else if (advance) begin
      compare_done <= group_done;
      if (pixel_done) begin
        if (first_pixel) begin
          mismatch_count <= COUNT_WIDTH'(mismatch);
        end else begin
          mismatch_count <= mismatch_count + COUNT_WIDTH'(mismatch);
        end
      end
    end
  end

  // fault pulse and record
  // a frozen edge leaves fault low, so a group end held by the stall still pulses once
  assign faulted = compare_done & advance & (mismatch_count != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault <= 1'b0;
      group_checked <= 1'b0;
    end else begin
      fault <= faulted;
      group_checked <= compare_done & advance;
    end
  end

  mxu_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (faulted),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    fault_group <= expected_group;
    fault_pixels <= mismatch_count;
  end

  assign fault_valid = fault;

endmodule
