module mxu_tile_requant
  import mxu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      control_clk,
  input  logic                                      reset_n,
  input  logic                                      advance,
  input  logic                                      scan_en,
  input  logic                                      select_valid,
  input  logic                                      select_last,
  input  logic [$clog2(TILE_CHANNELS)-1:0]          select_channel,
  input  logic [ACC_WIDTH-1:0]                      select_value,
  input  logic [SCALE_WIDTH-1:0]                    select_scale,
  input  logic [TILE_CHANNELS-1:0][BIAS_WIDTH-1:0]  bias,
  input  logic [SHIFT_WIDTH-1:0]                    shift,
  output logic                                      drn_valid,
  output logic                                      drn_last,
  output logic [ACT_WIDTH-1:0]                      drn_q,
  output logic [Z_WIDTH-1:0]                        drn_residual
);

  localparam int CHANNEL_WIDTH = $clog2(TILE_CHANNELS);
  localparam int HALF_WIDTH = SCALE_WIDTH / 2;
  localparam int PART_WIDTH = ACC_WIDTH + HALF_WIDTH;
  localparam int MASK_SHIFT_WIDTH = SHIFT_WIDTH + 1;

  logic part_clk;
  logic sum_clk;
  logic clamp_clk;
  logic output_clk;

  logic part_valid;
  logic part_last;
  logic sum_valid;
  logic sum_last;
  logic clamp_valid;
  logic clamp_last;

  logic signed [ACC_WIDTH-1:0] value;
  logic signed [HALF_WIDTH:0] scale_low;
  logic signed [HALF_WIDTH:0] scale_high;
  logic signed [PART_WIDTH-1:0] part_low;
  logic signed [PART_WIDTH-1:0] part_high;
  logic [CHANNEL_WIDTH-1:0] part_channel;

  logic signed [Z_WIDTH-1:0] high_term;
  logic signed [Z_WIDTH-1:0] low_term;
  logic signed [Z_WIDTH-1:0] bias_term;
  logic signed [Z_WIDTH-1:0] round_term;
  logic signed [Z_WIDTH-1:0] rounded;

  logic [Z_WIDTH-1:0] keep_mask;
  logic [Z_WIDTH-1:0] negative_mask;
  logic [Z_WIDTH-1:0] positive_mask;
  logic sign;
  logic overflow;
  logic [ACT_WIDTH-1:0] quotient;
  logic [Z_WIDTH-2:0] clamp_low;
  logic [Z_WIDTH-1:0] clamp_rounded;
  logic clamp_overflow;
  logic [ACT_WIDTH-1:0] clamp_q;
  logic [Z_WIDTH-1:0] subtrahend;

  // valid and last follow the data
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
      part_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      clamp_valid <= 1'b0;
      clamp_last <= 1'b0;
      drn_valid <= 1'b0;
      drn_last <= 1'b0;
    end else begin
      part_valid <= select_valid;
      part_last <= select_last;
      sum_valid <= part_valid;
      sum_last <= part_last;
      clamp_valid <= sum_valid;
      clamp_last <= sum_last;
      drn_valid <= clamp_valid;
      drn_last <= clamp_last;
    end
  end

  // shift masks, static through a pass
  assign keep_mask = {Z_WIDTH{1'b1}} << shift;
  assign negative_mask = {Z_WIDTH{1'b1}} << (MASK_SHIFT_WIDTH'(shift) + MASK_SHIFT_WIDTH'(ACT_WIDTH - 1));
  assign positive_mask = keep_mask & ~negative_mask;
  assign round_term = (Z_WIDTH'(1) << shift) >> 1;

  // partial products over the two scale bytes
  mxu_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (select_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  assign value = select_value;
  assign scale_low = {1'b0, select_scale[HALF_WIDTH-1:0]};
  assign scale_high = {1'b0, select_scale[SCALE_WIDTH-1:HALF_WIDTH]};

  always_ff @(posedge part_clk) begin
    part_low <= PART_WIDTH'(value * scale_low);
    part_high <= PART_WIDTH'(value * scale_high);
    part_channel <= select_channel;
  end

  // z plus the rounding half
  mxu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (part_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  assign high_term = {part_high, HALF_WIDTH'(0)};
  assign low_term = Z_WIDTH'(part_low);
  assign bias_term = Z_WIDTH'($signed(bias[part_channel]));

  always_ff @(posedge sum_clk)
    rounded <= high_term + low_term + bias_term + round_term;

  // quotient and saturation
  mxu_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (sum_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  assign sign = rounded[Z_WIDTH-1];
  assign overflow = |((rounded ^ {Z_WIDTH{sign}}) & negative_mask);
  assign quotient = rounded[MASK_SHIFT_WIDTH'(shift) +: ACT_WIDTH];

  always_ff @(posedge clamp_clk) begin
    clamp_low <= rounded[Z_WIDTH-2:0];
    clamp_overflow <= overflow;
    if (overflow)
      clamp_q <= sign ? {1'b1, {(ACT_WIDTH - 1){1'b0}}} : {1'b0, {(ACT_WIDTH - 1){1'b1}}};
    else
      clamp_q <= quotient;
  end

  // residual as rounded - ((q << shift) | half), which equals z - (q << shift)
  mxu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (clamp_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // q carries the sign of rounded, saturated or not, so the sign bit is not stored again
  assign clamp_rounded = {clamp_q[ACT_WIDTH-1], clamp_low};

  always_comb begin
    if (!clamp_overflow)
      subtrahend = clamp_rounded & keep_mask;
    else if (clamp_rounded[Z_WIDTH-1])
      subtrahend = negative_mask;
    else
      subtrahend = positive_mask;
    subtrahend = subtrahend | round_term;
  end

  always_ff @(posedge output_clk) begin
    drn_q <= clamp_q;
    drn_residual <= clamp_rounded - subtrahend;
  end

endmodule
