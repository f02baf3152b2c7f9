module column_beat_unread (
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic column_valid,
  input logic advance
);

  logic started = 1'b0;
  logic reset_value = 1'b0;

  // column_beat holds its reset value from a reset edge to the next edge that advances
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (!core_rst_n) begin
      reset_value <= 1'b1;
    end else if (advance) begin
      reset_value <= 1'b0;
    end
  end

  // functional mode, from a reset
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
    assume (!scan_en);
  end

  // the total bank, the only reader of column_beat, is enabled by column_valid and advance
  always_comb begin
    if (started && reset_value) begin
      assert (!(column_valid && advance));
    end
  end

endmodule
