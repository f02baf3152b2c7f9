module mxu_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.88889;
  localparam real FAB_PERIOD_NS = 1.66667;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;

  // the checks start at the third rising edge after the pins fall, the first that sees the synchronized reset
  localparam int FIRST_JUDGED_EDGE = 3;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic ld_valid = 0;
  logic ld_ready;
  logic [10:0] ld_addr = '0;
  logic [255:0] ld_data = '0;
  logic out_valid;
  logic out_ready = 1;
  logic out_last;
  logic [63:0] out_data;
  logic fault;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic lnk_in_valid = 0;
  logic [287:0] lnk_in_data = '0;
  logic lnk_out_valid;
  logic [287:0] lnk_out_data;
  logic scan_en = 0;
  logic [41:0] scan_in = '0;
  logic [41:0] scan_out;

  int core_edges = 0;
  int fab_edges = 0;
  int errors = 0;
  int beats = 0;
  int faults = 0;

  assign ahb_hready = ahb_hreadyout;

  mxu dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_last      (out_last),
    .out_data      (out_data),
    .fault         (fault),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .lnk_in_valid  (lnk_in_valid),
    .lnk_in_data   (lnk_in_data),
    .lnk_out_valid (lnk_out_valid),
    .lnk_out_data  (lnk_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    realtime edge_time;
    edge_time = 0;
    forever begin
      edge_time += CORE_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0;
    forever begin
      edge_time += FAB_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk)
    core_edges++;

  always @(posedge fab_clk)
    fab_edges++;

  // control outputs of each domain, once its reset has acted
  always @(negedge core_clk) begin
    if (core_edges >= FIRST_JUDGED_EDGE && $isunknown({ld_ready, out_valid, out_last, fault})) begin
      errors++;
      $error("XCHECK FAIL core edge %0d: ld_ready %b out_valid %b out_last %b fault %b", core_edges, ld_ready,
             out_valid, out_last, fault);
    end
    if (out_valid === 1'b1 && out_ready === 1'b1)
      beats++;
    if (fault === 1'b1)
      faults++;
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= FIRST_JUDGED_EDGE && $isunknown({ahb_hreadyout, ahb_hresp, lnk_out_valid})) begin
      errors++;
      $error("XCHECK FAIL fabric edge %0d: ahb_hreadyout %b ahb_hresp %b lnk_out_valid %b", fab_edges, ahb_hreadyout,
             ahb_hresp, lnk_out_valid);
    end
  end

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    @(negedge fab_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      errors++;
      $error("XCHECK FAIL write to %h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp);
      @(negedge fab_clk);
    end
  endtask

  // from a falling edge, to the falling edge after the beat is taken
  task automatic load(bit [10:0] address, bit [255:0] data);
    ld_valid = 1;
    ld_addr = address;
    ld_data = data;
    while (ld_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // weights and scales of 1 and biases of 0 make every weight sum 64 and the pass fault-free
  task automatic load_layer();
    for (int channel = 0; channel < 64; channel++)
      load(11'h400 + 11'(channel), 256'h1);
    load(11'h440, 256'h0);
    for (int step = 0; step < 32; step++) begin
      load(11'(2 * step), {32{8'h01}});
      load(11'(2 * step + 1), {32{8'h01}});
      load(11'h300 + 11'(step), 256'd64);
    end
    for (int word = 0; word < 4; word++)
      load(11'h200 + 11'(word), {8{32'($urandom())}});
    ld_valid = 0;
  endtask

  initial begin
    // both pins low from the start for their minimum lengths
    fork
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    join
    #0.01;
    core_rst_n = 1;
    fab_rst_n = 1;
    repeat (100) @(negedge core_clk);

    // one pass of one group, 1x1 at K = 32
    load_layer();
    write_register(12'h020, 32'd0);
    write_register(12'h024, 32'd4);
    write_register(12'h028, 32'd4);
    write_register(12'h02C, 32'd1);
    write_register(12'h030, 32'd0);
    write_register(12'h004, 32'd1);
    for (int i = 0; i < 300 && beats < 32; i++)
      @(negedge core_clk);
    repeat (100) @(negedge core_clk);

    if (beats != 32 || faults != 0) begin
      errors++;
      $error("XCHECK FAIL the pass gave %0d beats and %0d fault pulses, expected 32 and none", beats, faults);
    end
    if (errors == 0)
      $display("XCHECK PASS %0d core and %0d fabric cycles", core_edges, fab_edges);
    $finish;
  end

endmodule
