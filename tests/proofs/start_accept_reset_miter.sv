module start_accept_reset_miter (
  input logic        fab_clk,
  input logic        fab_rst_sync_n,
  input logic        core_rst_in_fab_n,
  input logic        scan_en,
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
  input logic        core_clk,
  input logic        core_rst_sync_n,
  input logic        fab_rst_in_core_n,
  input logic        start_ready,
  input logic        busy,
  input logic        pass_done,
  input logic        fault_valid,
  input logic [15:0] fault_group,
  input logic [2:0]  fault_pixels
);

  logic        original_hreadyout;
  logic        mutant_hreadyout;
  logic        original_hresp;
  logic        mutant_hresp;
  logic [31:0] original_hrdata;
  logic [31:0] mutant_hrdata;
  logic        original_start;
  logic        mutant_start;
  logic [40:0] original_copy;
  logic [40:0] mutant_copy;
  logic [1:0]  core_edges = 2'd0;
  logic [1:0]  fab_edges = 2'd0;
  logic        reading = 1'b0;

  host_original u_original (
    .fab_clk            (fab_clk),
    .fab_rst_sync_n     (fab_rst_sync_n),
    .core_rst_in_fab_n  (core_rst_in_fab_n),
    .scan_en            (scan_en),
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
    .ahb_hreadyout      (original_hreadyout),
    .ahb_hresp          (original_hresp),
    .ahb_hrdata         (original_hrdata),
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .fab_rst_in_core_n  (fab_rst_in_core_n),
    .start_ready        (start_ready),
    .start              (original_start),
    .cfg_window         (original_copy[40]),
    .cfg_words          (original_copy[39:34]),
    .cfg_width          (original_copy[33:23]),
    .cfg_height         (original_copy[22:12]),
    .cfg_shift          (original_copy[11:7]),
    .cfg_inject         (original_copy[6]),
    .cfg_inject_bit     (original_copy[5:0]),
    .busy               (busy),
    .pass_done          (pass_done),
    .fault_valid        (fault_valid),
    .fault_group        (fault_group),
    .fault_pixels       (fault_pixels)
  );

  host_mutant u_mutant (
    .fab_clk            (fab_clk),
    .fab_rst_sync_n     (fab_rst_sync_n),
    .core_rst_in_fab_n  (core_rst_in_fab_n),
    .scan_en            (scan_en),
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
    .ahb_hreadyout      (mutant_hreadyout),
    .ahb_hresp          (mutant_hresp),
    .ahb_hrdata         (mutant_hrdata),
    .core_clk           (core_clk),
    .core_rst_sync_n    (core_rst_sync_n),
    .fab_rst_in_core_n  (fab_rst_in_core_n),
    .start_ready        (start_ready),
    .start              (mutant_start),
    .cfg_window         (mutant_copy[40]),
    .cfg_words          (mutant_copy[39:34]),
    .cfg_width          (mutant_copy[33:23]),
    .cfg_height         (mutant_copy[22:12]),
    .cfg_shift          (mutant_copy[11:7]),
    .cfg_inject         (mutant_copy[6]),
    .cfg_inject_bit     (mutant_copy[5:0]),
    .busy               (busy),
    .pass_done          (pass_done),
    .fault_valid        (fault_valid),
    .fault_group        (fault_group),
    .fault_pixels       (fault_pixels)
  );

  // both domains start in reset
  always_ff @(posedge core_clk) begin
    if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_edges != 2'd3) begin
      fab_edges <= fab_edges + 2'd1;
    end
  end

  // a pass reads the copy from its start pulse until start_ready rises again
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      reading <= 1'b0;
    end else if (original_start) begin
      reading <= 1'b1;
    end else if (start_ready) begin
      reading <= 1'b0;
    end
  end

  always_comb begin
    if (core_edges != 2'd3 || fab_edges != 2'd3) begin
      assume (!fab_rst_sync_n && !core_rst_in_fab_n && !core_rst_sync_n && !fab_rst_in_core_n);
    end else begin
      assert (original_hreadyout == mutant_hreadyout);
      assert (original_hresp == mutant_hresp);
      assert (original_hrdata == mutant_hrdata);
      assert (original_start == mutant_start);
      if (original_start || reading) begin
        assert (original_copy == mutant_copy);
      end
    end
  end

endmodule
