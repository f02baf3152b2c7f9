module mxu_tile_config
  import mxu_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       control_clk,
  input  logic                                       reset_n,
  input  logic                                       advance,
  input  logic                                       scan_en,
  input  logic                                       cfg_valid,
  input  logic [$clog2(TILE_CHANNELS)-1:0]           cfg_channel,
  input  logic [SCALE_WIDTH-1:0]                     cfg_scale,
  input  logic [BIAS_WIDTH-1:0]                      cfg_bias,
  input  logic [SHIFT_WIDTH-1:0]                     cfg_shift,
  output logic [TILE_CHANNELS-1:0][SCALE_WIDTH-1:0]  scale,
  output logic [TILE_CHANNELS-1:0][BIAS_WIDTH-1:0]   bias,
  output logic [SHIFT_WIDTH-1:0]                     shift
);

  localparam int CHANNEL_WIDTH = $clog2(TILE_CHANNELS);

  logic write_clk;
  logic write_valid;
  logic [CHANNEL_WIDTH-1:0] write_channel;
  logic [SCALE_WIDTH-1:0] write_scale;
  logic [BIAS_WIDTH-1:0] write_bias;

  // port registers
  mxu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cfg_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_channel <= cfg_channel;
    write_scale <= cfg_scale;
    write_bias <= cfg_bias;
  end

  always_ff @(posedge control_clk) begin
    if (!reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= cfg_valid;
  end

  // the shift is held constant through a pass, so it needs no reset
  always_ff @(posedge control_clk)
    shift <= cfg_shift;

  // per-channel scale and bias
  for (genvar j = 0; j < TILE_CHANNELS; j++) begin : g_channel
    logic channel_clk;
    logic [SCALE_WIDTH-1:0] channel_scale;
    logic [BIAS_WIDTH-1:0] channel_bias;

    mxu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid & (write_channel == CHANNEL_WIDTH'(j)) & advance),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_scale <= write_scale;
      channel_bias <= write_bias;
    end

    assign scale[j] = channel_scale;
    assign bias[j] = channel_bias;
  end

endmodule
