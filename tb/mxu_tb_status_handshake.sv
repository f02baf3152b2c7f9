module mxu_tb_status_handshake (
  input logic core_clk,
  input logic core_handshake_rst_n,
  input logic fab_handshake_rst_n,
  input logic status_acknowledge,
  input logic status_acknowledge_seen
);

  logic reset_seen = 1'b0;

  // the handshake starts unknown, so the check waits until a reset has been seen
  always_ff @(posedge core_clk) begin
    if (core_handshake_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // four phases: the core sees the acknowledge fall only once the fabric side has withdrawn it
  acknowledge_withdrawn: assert property (@(posedge core_clk)
    disable iff (!reset_seen || core_handshake_rst_n !== 1'b1 || fab_handshake_rst_n !== 1'b1)
    $fell(status_acknowledge_seen) |-> status_acknowledge !== 1'b1);

endmodule

bind mxu_host_status mxu_tb_status_handshake u_status_handshake (.*);
