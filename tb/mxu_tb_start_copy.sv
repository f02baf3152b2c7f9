module mxu_tb_start_copy (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        start,
  input logic        cfg_window,
  input logic [5:0]  cfg_words,
  input logic [10:0] cfg_width,
  input logic [10:0] cfg_height,
  input logic [4:0]  cfg_shift,
  input logic        cfg_inject,
  input logic [5:0]  cfg_inject_bit
);

  logic [40:0] copy;
  logic reset_seen = 1'b0;

  assign copy = {cfg_window, cfg_words, cfg_width, cfg_height, cfg_shift, cfg_inject, cfg_inject_bit};

  // the copy starts unknown, so the check waits until a reset has been seen
  always_ff @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // the pass copy loads only at the edge that raises start, or in reset
  copy_loads_with_start: assert property (@(posedge core_clk) disable iff (!reset_seen)
    copy !== $past(copy) |-> $past(core_rst_n) !== 1'b1 || start && !$past(start));

endmodule

bind mxu_host_start mxu_tb_start_copy u_start_copy (.*);
