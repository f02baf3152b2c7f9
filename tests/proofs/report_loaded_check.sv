module report_loaded_check (
  input logic core_clk,
  input logic core_handshake_rst_n,
  input logic start,
  input logic status_request,
  input logic status_acknowledge_seen,
  input logic report_loaded,
  input logic report_pending,
  input logic snapshot_load
);

  logic inverted_pending = 1'b0;

  // report_pending as the drawn mutant's inverted clear term would hold it
  always_ff @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      inverted_pending <= 1'b0;
    end else if (start) begin
      inverted_pending <= 1'b1;
    end else if (!(status_request && status_acknowledge_seen) && report_loaded) begin
      inverted_pending <= 1'b0;
    end
  end

  // a start pulse never meets the mark of the last pass's snapshot, and report_pending is read only at snapshot
  // edges, where the mutant's flag agrees with it
  always_comb begin
    assert (!(start && report_loaded) && (!snapshot_load || inverted_pending == report_pending));
  end

endmodule
