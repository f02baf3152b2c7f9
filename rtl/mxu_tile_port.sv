module mxu_tile_port
  import mxu_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,
  input  logic                                 stall,
  input  logic                                 step_valid,
  input  logic                                 step_first,
  input  logic                                 step_last,
  input  logic [PIXELS*ACT_WIDTH-1:0]          step_act,
  input  logic [TILE_CHANNELS*ACT_WIDTH-1:0]   weight,
  input  logic                                 load_write,
  input  logic [2:0]                           load_channel,
  input  logic [SCALE_WIDTH-1:0]               load_scale,
  input  logic [BIAS_WIDTH-1:0]                load_bias,
  input  logic [SHIFT_WIDTH-1:0]               pass_shift,
  output logic                                 tile_rst_n,
  output logic                                 bc_valid,
  output logic                                 bc_first,
  output logic                                 bc_last,
  output logic [PIXELS*ACT_WIDTH-1:0]          bc_act,
  output logic [TILE_CHANNELS*ACT_WIDTH-1:0]   wt_data,
  output logic                                 cfg_valid,
  output logic [2:0]                           cfg_channel,
  output logic [SCALE_WIDTH-1:0]               cfg_scale,
  output logic [BIAS_WIDTH-1:0]                cfg_bias,
  output logic [SHIFT_WIDTH-1:0]               cfg_shift
);

  logic step_clk;
  logic cfg_clk;

  // core reset, one stage at the tile's pins
  always_ff @(posedge core_clk)
    tile_rst_n <= core_rst_n;

  // step control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
    end else if (!stall) begin
      bc_valid <= step_valid;
      bc_first <= step_first;
      bc_last <= step_last;
    end
  end

  // activations and weights of the step
  mxu_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (step_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    bc_act <= step_act;
    wt_data <= weight;
  end

  // scale and bias beats
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_shift <= '0;
    end else begin
      cfg_valid <= load_write;
      cfg_shift <= pass_shift;
    end
  end

  mxu_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (load_write),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_channel <= load_channel;
    cfg_scale <= load_scale;
    cfg_bias <= load_bias;
  end

endmodule
