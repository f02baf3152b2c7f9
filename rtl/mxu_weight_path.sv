module mxu_weight_path
  import mxu_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          core_rst_n,
  input  logic                                          scan_en,
  input  logic                                          stall,
  input  logic                                          weight_read,
  input  logic                                          wsum_read,
  input  logic [COLUMNS-1:0][2*TILE_CHANNELS*ACT_WIDTH-1:0] weight_data,
  input  logic [WSUM_WIDTH-1:0]                         wsum_data,
  output logic [TILES-1:0][TILE_CHANNELS*ACT_WIDTH-1:0] tile_weight,
  output logic [WSUM_WIDTH-1:0]                         step_ws
);

  localparam int COLUMN_WIDTH = 2 * TILE_CHANNELS * ACT_WIDTH;

  logic weight_present;
  logic weight_held;
  logic wsum_present;
  logic wsum_held;

  logic weight_read_clk;
  logic weight_spine_clk;
  logic wsum_read_clk;
  logic wsum_spine_clk;

  logic [COLUMNS-1:0][COLUMN_WIDTH-1:0] weight_read_word;
  logic [COLUMNS-1:0][COLUMN_WIDTH-1:0] weight_spine;
  logic [WSUM_WIDTH-1:0] wsum_read_word;

  // step valid pipeline
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      weight_present <= 1'b0;
      weight_held <= 1'b0;
      wsum_present <= 1'b0;
      wsum_held <= 1'b0;
    end else if (!stall) begin
      weight_present <= weight_read;
      weight_held <= weight_present;
      wsum_present <= wsum_read;
      wsum_held <= wsum_present;
    end
  end

  // read registers beside the weight SRAMs
  mxu_clock_gate u_weight_read_gate (
    .clk         (core_clk),
    .enable      (weight_present & ~stall),
    .test_enable (scan_en),
    .gated_clk   (weight_read_clk)
  );

  always_ff @(posedge weight_read_clk)
    weight_read_word <= weight_data;

  // spine registers, one per tile column
  mxu_clock_gate u_weight_spine_gate (
    .clk         (core_clk),
    .enable      (weight_held & ~stall),
    .test_enable (scan_en),
    .gated_clk   (weight_spine_clk)
  );

  always_ff @(posedge weight_spine_clk)
    weight_spine <= weight_read_word;

  // tile c takes the low half of its column, tile c + 4 the high half
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    assign tile_weight[c] = weight_spine[c][COLUMN_WIDTH/2-1:0];
    assign tile_weight[c+COLUMNS] = weight_spine[c][COLUMN_WIDTH-1:COLUMN_WIDTH/2];
  end

  // weight sums
  mxu_clock_gate u_wsum_read_gate (
    .clk         (core_clk),
    .enable      (wsum_present & ~stall),
    .test_enable (scan_en),
    .gated_clk   (wsum_read_clk)
  );

  always_ff @(posedge wsum_read_clk)
    wsum_read_word <= wsum_data;

  mxu_clock_gate u_wsum_spine_gate (
    .clk         (core_clk),
    .enable      (wsum_held & ~stall),
    .test_enable (scan_en),
    .gated_clk   (wsum_spine_clk)
  );

  always_ff @(posedge wsum_spine_clk)
    step_ws <= wsum_read_word;

endmodule
