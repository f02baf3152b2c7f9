module mxu_drain_port
  import mxu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 stall,
  input  logic                 drn_valid,
  input  logic                 drn_last,
  input  logic [ACT_WIDTH-1:0] drn_q,
  input  logic [Z_WIDTH-1:0]   drn_residual,
  output logic                 valid,
  output logic                 last,
  output logic [ACT_WIDTH-1:0] q,
  output logic [Z_WIDTH-1:0]   residual
);

  logic value_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid <= 1'b0;
    end else if (!stall) begin
      valid <= drn_valid;
    end
  end

  // value bank
  mxu_clock_gate u_value_gate (
    .clk         (core_clk),
    .enable      (drn_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    last <= drn_last;
    q <= drn_q;
    residual <= drn_residual;
  end

endmodule
