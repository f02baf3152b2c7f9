module mxu_tile_drain
  import mxu_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  control_clk,
  input  logic                                                  reset_n,
  input  logic                                                  advance,
  input  logic                                                  scan_en,
  input  logic                                                  start,
  input  logic [TILE_CHANNELS-1:0][PIXELS-1:0][ACC_WIDTH-1:0]   shadow,
  input  logic [TILE_CHANNELS-1:0][SCALE_WIDTH-1:0]             scale,
  output logic                                                  select_valid,
  output logic                                                  select_last,
  output logic [$clog2(TILE_CHANNELS)-1:0]                      select_channel,
  output logic [ACC_WIDTH-1:0]                                  select_value,
  output logic [SCALE_WIDTH-1:0]                                select_scale
);

  localparam int CHANNEL_WIDTH = $clog2(TILE_CHANNELS);
  localparam int PIXEL_WIDTH = $clog2(PIXELS);

  logic draining;
  logic final_value;
  logic [CHANNEL_WIDTH-1:0] channel;
  logic [PIXEL_WIDTH-1:0] pixel;
  logic select_clk;

  // pixel-major order, channel counts fastest
  assign final_value = (pixel == PIXEL_WIDTH'(PIXELS - 1)) && (channel == CHANNEL_WIDTH'(TILE_CHANNELS - 1));

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
      channel <= '0;
      pixel <= '0;
    end else if (start) begin
      draining <= 1'b1;
      channel <= '0;
      pixel <= '0;
    end else if (draining) begin
      channel <= channel + 1'b1;
      if (channel == CHANNEL_WIDTH'(TILE_CHANNELS - 1))
        pixel <= pixel + 1'b1;
      if (final_value)
        draining <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= draining;
      select_last <= draining & final_value;
    end
  end

  // value select
  mxu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (draining & advance),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_value <= shadow[channel][pixel];
    select_scale <= scale[channel];
    select_channel <= channel;
  end

endmodule
