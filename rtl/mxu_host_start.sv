module mxu_host_start (
  input  logic        fab_clk,
  input  logic        fab_handshake_rst_n,
  input  logic        scan_en,
  input  logic        start_write,
  input  logic        window,
  input  logic [5:0]  words,
  input  logic [10:0] width,
  input  logic [10:0] height,
  input  logic [4:0]  shift,
  input  logic        inject,
  input  logic [5:0]  inject_bit,
  input  logic        report_copied,
  output logic        pending,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_handshake_rst_n,
  input  logic        start_ready,
  output logic        start,
  output logic        cfg_window,
  output logic [5:0]  cfg_words,
  output logic [10:0] cfg_width,
  output logic [10:0] cfg_height,
  output logic [4:0]  cfg_shift,
  output logic        cfg_inject,
  output logic [5:0]  cfg_inject_bit
);

  logic        request;
  logic        acknowledge_seen;
  logic        report_wait;
  logic        snapshot_clk;
  logic        snapshot_window;
  logic [5:0]  snapshot_words;
  logic [10:0] snapshot_width;
  logic [10:0] snapshot_height;
  logic [4:0]  snapshot_shift;
  logic        snapshot_inject;
  logic [5:0]  snapshot_inject_bit;

  logic        request_seen;
  logic        acknowledge;
  logic        accept;
  logic        copy_load;
  logic        copy_clk;

  // fabric side: request
  always_ff @(posedge fab_clk) begin
    if (!fab_handshake_rst_n) begin
      request <= 1'b0;
    end else if (start_write) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // fabric side: set by the start write, and cleared at the edge at which the status copy first shows
  // the accepted pass; either reset clears it
  always_ff @(posedge fab_clk) begin
    if (!fab_handshake_rst_n) begin
      report_wait <= 1'b0;
    end else if (start_write) begin
      report_wait <= 1'b1;
    end else if (report_copied) begin
      report_wait <= 1'b0;
    end
  end

  // pending from the start write until the start handshake is idle again on the fabric side and the
  // status copy shows the accepted pass, whichever is later
  assign pending = request | acknowledge_seen | start_write | report_wait;

  mxu_sync u_acknowledge_sync (
    .clk   (fab_clk),
    .rst_n (fab_handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // fabric side: configuration held for the core
  mxu_clock_gate u_snapshot_gate (
    .clk         (fab_clk),
    .enable      (start_write),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_window <= window;
    snapshot_words <= words;
    snapshot_width <= width;
    snapshot_height <= height;
    snapshot_shift <= shift;
    snapshot_inject <= inject;
    snapshot_inject_bit <= inject_bit;
  end

  // core side: accept and acknowledge
  mxu_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // the reset term keeps the copy from loading at the first edge of a fabric reset
  assign accept = request_seen & ~acknowledge & start_ready & core_handshake_rst_n;

  // a four-phase handshake: the acknowledge falls once the request has fallen
  always_ff @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      acknowledge <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= accept;
      if (accept) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // core side: configuration of the pass
  assign copy_load = accept | ~core_rst_n;

  mxu_clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      cfg_window <= 1'b0;
      cfg_words <= 6'd4;
      cfg_width <= 11'd4;
      cfg_height <= 11'd1;
      cfg_shift <= 5'd0;
      cfg_inject <= 1'b0;
      cfg_inject_bit <= 6'd0;
    end else begin
      cfg_window <= snapshot_window;
      cfg_words <= snapshot_words;
      cfg_width <= snapshot_width;
      cfg_height <= snapshot_height;
      cfg_shift <= snapshot_shift;
      cfg_inject <= snapshot_inject;
      cfg_inject_bit <= snapshot_inject_bit;
    end
  end

endmodule
