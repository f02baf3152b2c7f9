module mxu_out
  import mxu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      drain_valid,
  input  logic                      drain_last,
  input  logic [OUT_DATA_WIDTH-1:0] drain_q,
  input  logic                      out_ready,
  output logic                      out_valid,
  output logic                      out_last,
  output logic [OUT_DATA_WIDTH-1:0] out_data,
  output logic [TILES-1:0]          stall_tile,
  output logic                      stall_seq,
  output logic                      stall_weight,
  output logic                      stall_check,
  output logic                      stall_load,
  output logic                      out_empty
);

  logic stall_next;
  logic stall_output;
  logic incoming;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;
  logic skid_valid;
  logic skid_last;
  logic [OUT_DATA_WIDTH-1:0] skid_data;

  // stall register replicas
  assign stall_next = out_valid & ~out_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stall_tile <= '0;
      stall_seq <= 1'b0;
      stall_weight <= 1'b0;
      stall_check <= 1'b0;
      stall_load <= 1'b0;
      stall_output <= 1'b0;
    end else begin
      stall_tile <= {TILES{stall_next}};
      stall_seq <= stall_next;
      stall_weight <= stall_next;
      stall_check <= stall_next;
      stall_load <= stall_next;
      stall_output <= stall_next;
    end
  end

  // handshake
  assign incoming = drain_valid & ~stall_output;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (skid_valid | incoming);
  assign skid_load = incoming & ~out_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | incoming;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | incoming;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_last <= 1'b0;
    end else if (out_load) begin
      out_last <= skid_valid ? skid_last : drain_last;
    end
  end

  // output register
  mxu_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= drain_q;
    end
  end

  // skid buffer
  mxu_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= drain_last;
    skid_data <= drain_q;
  end

  assign out_empty = ~drain_valid & ~out_valid & ~skid_valid;

  // a register can start at any value, so the assertion waits until a reset has been seen
  // simulation only: the assertion alone reads this flag, so synthesis removes it
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the skid buffer fills only at an edge that also sets the stall register
  skid_only_in_stall: assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) skid_valid |-> stall_output);

endmodule
