module mxu_tb_snapshot_hold
  import mxu_pkg::*;
(
  input logic                           core_clk,
  input logic                           core_handshake_rst_n,
  input logic                           status_request,
  input logic [GROUP_WIDTH + 36:0]      snapshot,
  input logic                           snapshot_report
);

  logic reset_seen = 1'b0;

  // the snapshot is not reset, so the check waits until a reset has been seen
  always_ff @(posedge core_clk) begin
    if (core_handshake_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // the fabric side may copy the snapshot and its mark at any of its edges while the request is high, and in a
  // reset a copy may still be in flight, so neither may change then
  snapshot_held: assert property (@(posedge core_clk) disable iff (!reset_seen)
    $past(status_request) === 1'b1 || $past(core_handshake_rst_n) === 1'b0
      |-> snapshot === $past(snapshot) && snapshot_report === $past(snapshot_report));

endmodule

bind mxu_host_status mxu_tb_snapshot_hold u_snapshot_hold (.*);
