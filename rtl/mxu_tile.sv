module mxu_tile
  import mxu_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  bc_valid,
  input  logic                                  bc_first,
  input  logic                                  bc_last,
  input  logic [ACT_WIDTH*PIXELS-1:0]           bc_act,
  input  logic [ACT_WIDTH*TILE_CHANNELS-1:0]    wt_data,
  input  logic                                  stall,
  input  logic                                  cfg_valid,
  input  logic [$clog2(TILE_CHANNELS)-1:0]      cfg_channel,
  input  logic [SCALE_WIDTH-1:0]                cfg_scale,
  input  logic [BIAS_WIDTH-1:0]                 cfg_bias,
  input  logic [SHIFT_WIDTH-1:0]                cfg_shift,
  output logic                                  drn_valid,
  output logic                                  drn_last,
  output logic [ACT_WIDTH-1:0]                  drn_q,
  output logic [Z_WIDTH-1:0]                    drn_residual,
  input  logic                                  scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]           scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]           scan_out
);

  localparam int CHANNEL_WIDTH = $clog2(TILE_CHANNELS);

  logic reset_n;
  logic advance;
  logic control_clk;
  logic step_clk;

  logic step_valid;
  logic step_first;
  logic step_last;
  logic [PIXELS-1:0][ACT_WIDTH-1:0] act;
  logic [TILE_CHANNELS-1:0][ACT_WIDTH-1:0] weight;

  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_enable;
  logic accumulate_enable;
  logic shadow_enable;
  logic drain_start;
  logic [TILE_CHANNELS-1:0][PIXELS-1:0][ACC_WIDTH-1:0] shadow;

  logic [TILE_CHANNELS-1:0][SCALE_WIDTH-1:0] scale;
  logic [TILE_CHANNELS-1:0][BIAS_WIDTH-1:0] bias;
  logic [SHIFT_WIDTH-1:0] shift;

  logic select_valid;
  logic select_last;
  logic [CHANNEL_WIDTH-1:0] select_channel;
  logic [ACC_WIDTH-1:0] select_value;
  logic [SCALE_WIDTH-1:0] select_scale;

  // reset pipeline stage
  always_ff @(posedge core_clk)
    reset_n <= core_rst_n;

  // stall gates every pipeline bank
  assign advance = ~stall;

  // the control bank also clocks in reset, so that a stall cannot hold a reset off
  mxu_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (advance | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // step inputs
  mxu_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (bc_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    act <= bc_act;
    weight <= wt_data;
  end

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      step_valid <= bc_valid;
      step_first <= bc_first;
      step_last <= bc_last;
      product_valid <= step_valid;
      product_first <= step_first;
      product_last <= step_last;
    end
  end

  // multiply-accumulate array
  assign product_enable = step_valid & advance;
  assign accumulate_enable = product_valid & advance;
  assign shadow_enable = product_valid & product_last & advance;
  assign drain_start = product_valid & product_last;

  for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_channel
    mxu_tile_channel u_channel (
      .clk               (core_clk),
      .scan_en           (scan_en),
      .product_enable    (product_enable),
      .accumulate_enable (accumulate_enable),
      .shadow_enable     (shadow_enable),
      .first             (product_first),
      .act               (act),
      .weight            (weight[c]),
      .shadow            (shadow[c])
    );
  end

  // scale, bias and shift
  mxu_tile_config u_config (
    .clk         (core_clk),
    .control_clk (control_clk),
    .reset_n     (reset_n),
    .advance     (advance),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_channel (cfg_channel),
    .cfg_scale   (cfg_scale),
    .cfg_bias    (cfg_bias),
    .cfg_shift   (cfg_shift),
    .scale       (scale),
    .bias        (bias),
    .shift       (shift)
  );

  // drain and requantizer
  mxu_tile_drain u_drain (
    .clk            (core_clk),
    .control_clk    (control_clk),
    .reset_n        (reset_n),
    .advance        (advance),
    .scan_en        (scan_en),
    .start          (drain_start),
    .shadow         (shadow),
    .scale          (scale),
    .select_valid   (select_valid),
    .select_last    (select_last),
    .select_channel (select_channel),
    .select_value   (select_value),
    .select_scale   (select_scale)
  );

  mxu_tile_requant u_requant (
    .clk            (core_clk),
    .control_clk    (control_clk),
    .reset_n        (reset_n),
    .advance        (advance),
    .scan_en        (scan_en),
    .select_valid   (select_valid),
    .select_last    (select_last),
    .select_channel (select_channel),
    .select_value   (select_value),
    .select_scale   (select_scale),
    .bias           (bias),
    .shift          (shift),
    .drn_valid      (drn_valid),
    .drn_last       (drn_last),
    .drn_q          (drn_q),
    .drn_residual   (drn_residual)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
