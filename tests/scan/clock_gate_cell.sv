module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  // latch open while the clock is low, as the cell's state table gives
  always_latch begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  // an unknown enable passes no edge, because the flops' models would take a rise to X as a clock
  assign GCLK = CLK & (enabled === 1'b1);

endmodule
