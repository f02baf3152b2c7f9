module start_ready_hold #(
  parameter int PASS_EDGES = 36
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic       start,
  input logic       start_ready,
  input logic       cfg_window,
  input logic [5:0] cfg_words
);

  logic       started = 1'b0;
  logic       ready_before = 1'b0;
  logic       start_before = 1'b0;
  logic [5:0] pass_edges = 6'(PASS_EDGES);

  // edges from the one after a start pulse, until a reset ends the pass
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    ready_before <= start_ready;
    start_before <= start;
    if (!core_rst_n) begin
      pass_edges <= 6'(PASS_EDGES);
    end else if (start) begin
      pass_edges <= '0;
    end else if (pass_edges != 6'(PASS_EDGES)) begin
      pass_edges <= pass_edges + 6'd1;
    end
  end

  // functional mode, from a reset; the host raises start for one edge after accepting at an edge that saw
  // start_ready, and its copy of the configuration is legal, since a START is refused otherwise
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
    assume (!scan_en);
    assume (!start || ready_before && !start_before);
    assume (cfg_window ? cfg_words >= 6'd1 && cfg_words <= 6'd3 : cfg_words >= 6'd4 && cfg_words <= 6'd32);
  end

  always_comb begin
    if (started && pass_edges != 6'(PASS_EDGES)) begin
      assert (!start_ready);
    end
  end

endmodule
