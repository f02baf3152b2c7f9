module report_loaded_harness #(
  parameter logic [5:0] PASS_EDGES = 6'd36
) (
  input logic [1:0]  fab_stretch,
  input logic        core_rst_n,
  input logic        fab_rst_n,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [2:0]  ahb_hburst,
  input logic [3:0]  ahb_hprot,
  input logic        ahb_hmastlock,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready,
  input logic        start_ready,
  input logic        busy,
  input logic        pass_done,
  input logic        fault_valid,
  input logic [15:0] fault_group,
  input logic [2:0]  fault_pixels
);

  logic        core_clk = 1'b0;
  logic        fab_clk;
  logic        started = 1'b0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        start;
  logic [40:0] copy;
  logic        core_rst_sync_n;
  logic        fab_rst_sync_n;
  logic        core_rst_in_fab_n;
  logic        fab_rst_in_core_n;
  logic [4:0]  fab_offset = 5'd0;
  logic [4:0]  core_pin_core_edges = 5'd0;
  logic [3:0]  core_pin_fab_edges = 4'd0;
  logic [4:0]  fab_pin_core_edges = 5'd0;
  logic [3:0]  fab_pin_fab_edges = 4'd0;
  logic [5:0]  pass_edges = PASS_EDGES;

  mxu_host u_host (
    .fab_clk            (fab_clk),
    .fab_rst_sync_n     (fab_rst_sync_n),
    .core_rst_in_fab_n  (core_rst_in_fab_n),
    .scan_en            (1'b0),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hmastlock      (ahb_hmastlock),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (hreadyout),
    .ahb_hresp          (hresp),
    .ahb_hrdata         (hrdata),
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .fab_rst_in_core_n  (fab_rst_in_core_n),
    .start_ready        (start_ready),
    .start              (start),
    .cfg_window         (copy[40]),
    .cfg_words          (copy[39:34]),
    .cfg_width          (copy[33:23]),
    .cfg_height         (copy[22:12]),
    .cfg_shift          (copy[11:7]),
    .cfg_inject         (copy[6]),
    .cfg_inject_bit     (copy[5:0]),
    .busy               (busy),
    .pass_done          (pass_done),
    .fault_valid        (fault_valid),
    .fault_group        (fault_group),
    .fault_pixels       (fault_pixels)
  );

  // clocks
  // Every other step is a core edge, and the step between stands for the whole time between two core edges,
  // since only the order of the edges matters. fab_offset is the time from the last core edge to the next fabric
  // edge in eighths of a core period, and each fabric period is 15 to 17 eighths, chosen at every fabric edge, so
  // that every ratio of the grades (15/8 and 2) and of the bench's sweeps (17/8) is taken at every phase.
  always @($global_clock) begin
    core_clk <= !core_clk;
    if (!core_clk) begin
      if (fab_offset < 5'd8) begin
        fab_offset <= fab_offset + 5'd7 + 5'(fab_stretch);
      end else begin
        fab_offset <= fab_offset - 5'd8;
      end
    end
  end

  assign fab_clk = core_clk ? fab_offset == 5'd0 : fab_offset != 5'd0 && fab_offset < 5'd8;

  // resets as the top synchronizes them
  mxu_resets u_resets (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .fab_rst_sync_n    (fab_rst_sync_n),
    .core_rst_in_fab_n (core_rst_in_fab_n),
    .fab_rst_in_core_n (fab_rst_in_core_n)
  );

  // each reset pin is held low for at least 16 core and 8 fabric edges
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      core_pin_core_edges <= '0;
    end else if (core_pin_core_edges != 5'd16) begin
      core_pin_core_edges <= core_pin_core_edges + 5'd1;
    end
    if (fab_rst_n) begin
      fab_pin_core_edges <= '0;
    end else if (fab_pin_core_edges != 5'd16) begin
      fab_pin_core_edges <= fab_pin_core_edges + 5'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (core_rst_n) begin
      core_pin_fab_edges <= '0;
    end else if (core_pin_fab_edges != 4'd8) begin
      core_pin_fab_edges <= core_pin_fab_edges + 4'd1;
    end
    if (fab_rst_n) begin
      fab_pin_fab_edges <= '0;
    end else if (fab_pin_fab_edges != 4'd8) begin
      fab_pin_fab_edges <= fab_pin_fab_edges + 4'd1;
    end
  end

  // both pins start low, each until an edge of each domain has seen it
  always @($global_clock) begin
    if (core_pin_core_edges != 5'd0 && core_pin_fab_edges != 4'd0 && fab_pin_core_edges != 5'd0
        && fab_pin_fab_edges != 4'd0) begin
      started <= 1'b1;
    end
  end

  // the sequencer holds start_ready low from the edge after a start pulse for at least PASS_EDGES edges, as
  // start_ready_hold shows, unless a core reset ends the pass
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      pass_edges <= PASS_EDGES;
    end else if (start) begin
      pass_edges <= '0;
    end else if (pass_edges != PASS_EDGES) begin
      pass_edges <= pass_edges + 6'd1;
    end
  end

  always_comb begin
    assume (fab_stretch <= 2'd2);
    if (pass_edges != PASS_EDGES) begin
      assume (!start_ready);
    end
    if (!started || core_pin_core_edges != 5'd0 && core_pin_core_edges != 5'd16
        || core_pin_fab_edges != 4'd0 && core_pin_fab_edges != 4'd8) begin
      assume (!core_rst_n);
    end
    if (!started || fab_pin_core_edges != 5'd0 && fab_pin_core_edges != 5'd16
        || fab_pin_fab_edges != 4'd0 && fab_pin_fab_edges != 4'd8) begin
      assume (!fab_rst_n);
    end
  end

endmodule
