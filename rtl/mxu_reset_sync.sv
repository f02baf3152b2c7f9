module mxu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  // the pin is sampled as data, so every flop after this one has a synchronous reset
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
