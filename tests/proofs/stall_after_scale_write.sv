module stall_after_scale_write (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       core_rst_sync_n,
  input logic       scan_en,
  input logic       cfg_window,
  input logic [5:0] cfg_words,
  input logic [7:0] cfg_write,
  input logic       stall_load
);

  logic started = 1'b0;
  logic [4:0] low_cycles = 5'd0;
  logic reset_seen = 1'b0;
  logic written = 1'b0;

  // the pin low for the first 16 cycles, and every later reset at least as long
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (core_rst_n) begin
      low_cycles <= 5'd0;
    end else if (low_cycles != 5'd16) begin
      low_cycles <= low_cycles + 5'd1;
    end
  end

  // functional mode, and a pass depth that the host accepts
  // the fabric side is cut from the proof, so its legality check is restated here
  always_comb begin
    if (!started || low_cycles != 5'd0 && low_cycles != 5'd16) begin
      assume (!core_rst_n);
    end
    assume (!scan_en);
    if (cfg_window) begin
      assume (cfg_words >= 6'd1 && cfg_words <= 6'd3);
    end else begin
      assume (cfg_words >= 6'd4 && cfg_words <= 6'd32);
    end
  end

  // no_stall_after_scale_write of the load unit
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      reset_seen <= 1'b1;
    end
    written <= reset_seen & core_rst_sync_n & (|cfg_write);
  end

  always_comb begin
    if (written && core_rst_sync_n) begin
      assert (!stall_load);
    end
  end

endmodule
