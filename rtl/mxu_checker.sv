module mxu_checker
  import mxu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          stall,
  input  logic [SHIFT_WIDTH-1:0]        cfg_shift,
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
  localparam int PAIR_WIDTH = ACT_WIDTH + 1;
  localparam int COLUMN_WIDTH = Z_WIDTH + 2;
  localparam int TOTAL_WIDTH = COLUMN_WIDTH + 2;
  localparam int COUNT_WIDTH = 3;

  logic advance;
  logic [SHIFT_WIDTH-1:0] shift;
  logic [BEAT_WIDTH-1:0] beat;

  logic column_valid;
  logic [BEAT_WIDTH-1:0] column_beat;

  logic signed [TOTAL_WIDTH-1:0] column_wide [COLUMNS];
  logic signed [TOTAL_WIDTH-1:0] total_next;
  logic total_valid;
  logic total_clk;
  logic [BEAT_WIDTH-1:0] total_beat;
  logic total_first;
  logic signed [TOTAL_WIDTH-1:0] total;

  logic pixel_valid;
  logic pixel_clk;
  logic [BEAT_WIDTH-1:0] pixel_beat;
  logic [CHECK_WIDTH-1:0] pixel_base;
  logic signed [CHECK_WIDTH-1:0] pixel_addend;
  logic [CHECK_WIDTH-1:0] pixel_sum;

  logic pixel_done;
  logic group_done;
  logic first_pixel;
  logic mismatch;
  logic [BEAT_WIDTH-CHANNEL_WIDTH-1:0] pixel_index;
  logic [CHECK_WIDTH-1:0] predicted;
  logic compare_done;
  logic compare_clk;
  logic [COUNT_WIDTH-1:0] mismatch_count;
  logic [GROUP_WIDTH-1:0] compare_group;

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
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic signed [ACT_WIDTH-1:0] q_north;
    logic signed [ACT_WIDTH-1:0] q_south;
    logic signed [Z_WIDTH-1:0] residual_north;
    logic signed [Z_WIDTH-1:0] residual_south;
    logic signed [PAIR_WIDTH-1:0] q_pair;
    logic signed [COLUMN_WIDTH-1:0] q_wide;
    logic signed [COLUMN_WIDTH-1:0] q_shifted;
    logic signed [COLUMN_WIDTH-1:0] column_next;
    logic column_clk;
    logic signed [COLUMN_WIDTH-1:0] column_sum;

    assign q_north = drain_q[c*ACT_WIDTH +: ACT_WIDTH];
    assign q_south = drain_q[(c+COLUMNS)*ACT_WIDTH +: ACT_WIDTH];
    assign residual_north = drain_residual[c*Z_WIDTH +: Z_WIDTH];
    assign residual_south = drain_residual[(c+COLUMNS)*Z_WIDTH +: Z_WIDTH];

    // both tiles share the shift, so their q are added before it
    assign q_pair = q_north + q_south;
    assign q_wide = COLUMN_WIDTH'(q_pair);
    assign q_shifted = q_wide <<< shift;
    assign column_next = q_shifted + COLUMN_WIDTH'(residual_north) + COLUMN_WIDTH'(residual_south);

    mxu_clock_gate u_column_gate (
      .clk         (core_clk),
      .enable      (drain_valid & advance),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk)
      column_sum <= column_next;

    assign column_wide[c] = TOTAL_WIDTH'(column_sum);
  end

  // sum of the columns
  always_comb begin
    total_next = '0;
    for (int c = 0; c < COLUMNS; c++)
      total_next = total_next + column_wide[c];
  end

  mxu_clock_gate u_total_gate (
    .clk         (core_clk),
    .enable      (column_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= total_next;
    total_beat <= column_beat;
    total_first <= column_beat[CHANNEL_WIDTH-1:0] == '0;
  end

  // sum over the channels of a pixel
  assign pixel_base = total_first ? '0 : pixel_sum;
  assign pixel_addend = CHECK_WIDTH'(total);

  mxu_clock_gate u_pixel_gate (
    .clk         (core_clk),
    .enable      (total_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_sum <= pixel_base + pixel_addend;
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
  assign pixel_index = pixel_beat[BEAT_WIDTH-1:CHANNEL_WIDTH];
  assign pixel_done = pixel_valid & (pixel_beat[CHANNEL_WIDTH-1:0] == '1);
  assign group_done = pixel_done & (pixel_beat == BEAT_WIDTH'(BEATS - 1));
  assign first_pixel = pixel_index == '0;
  assign predicted = head_sum[pixel_index*CHECK_WIDTH +: CHECK_WIDTH];
  assign mismatch = pixel_sum != predicted;
  assign head_release = group_done & advance;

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

  mxu_clock_gate u_compare_gate (
    .clk         (core_clk),
    .enable      (head_release),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk)
    compare_group <= head_group;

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
    fault_group <= compare_group;
    fault_pixels <= mismatch_count;
  end

  assign fault_valid = fault;

endmodule
