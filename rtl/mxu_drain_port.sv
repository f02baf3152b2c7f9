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

  // the tile's logic is reset two edges after this port, so its valid must be low once this port
  // has been in reset for three edges
  // simulation only: the assertion alone reads this history, so synthesis removes it
  logic [2:0] reset_history = 3'b000;

  always_ff @(posedge core_clk)
    reset_history <= {reset_history[1:0], !core_rst_n};

  no_tile_beat_in_reset: assert property (@(posedge core_clk) reset_history == 3'b111 |-> !drn_valid);

endmodule
