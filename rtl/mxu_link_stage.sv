module mxu_link_stage
  import mxu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [LINK_WIDTH-1:0] in_data,
  output logic                  out_valid,
  output logic [LINK_WIDTH-1:0] out_data
);

  logic load;
  logic data_clk;

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // a beat that the reset drops must not reach the data flops, because the output holds the last delivered beat
  assign load = in_valid & rst_n;

  mxu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // data
  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
