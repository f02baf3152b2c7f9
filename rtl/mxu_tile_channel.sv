module mxu_tile_channel
  import mxu_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              product_enable,
  input  logic                              accumulate_enable,
  input  logic                              shadow_enable,
  input  logic                              first,
  input  logic [PIXELS-1:0][ACT_WIDTH-1:0]  act,
  input  logic [ACT_WIDTH-1:0]              weight,
  output logic [PIXELS-1:0][ACC_WIDTH-1:0]  shadow
);

  localparam int PRODUCT_WIDTH = 2 * ACT_WIDTH;

  logic product_clk;
  logic accumulate_clk;
  logic shadow_clk;

  logic signed [PRODUCT_WIDTH-1:0] product [PIXELS];
  logic signed [ACC_WIDTH-1:0] accumulator [PIXELS];
  logic signed [ACC_WIDTH-1:0] sum [PIXELS];

  mxu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  mxu_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  mxu_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // products
  always_ff @(posedge product_clk)
    for (int p = 0; p < PIXELS; p++)
      product[p] <= $signed(act[p]) * $signed(weight);

  // accumulate, restarting on the first step of a group
  always_comb
    for (int p = 0; p < PIXELS; p++)
      if (first)
        sum[p] = ACC_WIDTH'(product[p]);
      else
        sum[p] = accumulator[p] + ACC_WIDTH'(product[p]);

  always_ff @(posedge accumulate_clk)
    for (int p = 0; p < PIXELS; p++)
      accumulator[p] <= sum[p];

  // the shadow takes the finished sum on the last step
  always_ff @(posedge shadow_clk)
    for (int p = 0; p < PIXELS; p++)
      shadow[p] <= sum[p];

endmodule
