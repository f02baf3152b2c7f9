module mxu_host_status
  import mxu_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_handshake_rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   busy,
  input  logic                   pass_done,
  input  logic                   fault_valid,
  input  logic [GROUP_WIDTH-1:0] fault_group,
  input  logic [2:0]             fault_pixels,
  output logic                   report_pending,
  output logic                   report_copied,

  input  logic                   fab_clk,
  input  logic                   fab_core_rst_n,
  input  logic                   fab_handshake_rst_n,
  output logic                   status_busy,
  output logic                   status_faulted,
  output logic [15:0]            status_passes,
  output logic [15:0]            status_fault_count,
  output logic [GROUP_WIDTH-1:0] status_fault_group,
  output logic [2:0]             status_fault_pixels
);

  localparam int STATUS_WIDTH = 1 + 1 + 16 + 16 + GROUP_WIDTH + 3;

  logic                    running;
  logic                    faulted;
  logic                    passes_load;
  logic                    passes_clk;
  logic [15:0]             passes;
  logic                    count_load;
  logic                    count_clk;
  logic [15:0]             fault_count;
  logic                    log_load;
  logic                    log_clk;
  logic [GROUP_WIDTH-1:0]  last_group;
  logic [2:0]              last_pixels;

  logic                    status_request;
  logic                    status_acknowledge_seen;
  logic                    idle;
  logic                    report_loaded;
  logic                    snapshot_load;
  logic                    snapshot_clk;
  logic [STATUS_WIDTH-1:0] snapshot;
  logic                    snapshot_report;

  logic                    status_request_seen;
  logic                    status_acknowledge;
  logic                    copy_load;
  logic                    copy_clk;

  // pass state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      faulted <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (pass_done) begin
        running <= 1'b0;
      end
      if (start) begin
        faulted <= 1'b0;
      end else if (fault_valid) begin
        faulted <= 1'b1;
      end
    end
  end

  // pass counter
  assign passes_load = pass_done | ~core_rst_n;

  mxu_clock_gate u_passes_gate (
    .clk         (core_clk),
    .enable      (passes_load),
    .test_enable (scan_en),
    .gated_clk   (passes_clk)
  );

  always_ff @(posedge passes_clk) begin
    if (!core_rst_n) begin
      passes <= '0;
    end else begin
      passes <= passes + 16'd1;
    end
  end

  // fault log
  assign count_load = start | fault_valid | ~core_rst_n;

  mxu_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_rst_n || start) begin
      fault_count <= '0;
    end else begin
      fault_count <= fault_count + 16'd1;
    end
  end

  assign log_load = fault_valid | ~core_rst_n;

  mxu_clock_gate u_log_gate (
    .clk         (core_clk),
    .enable      (log_load),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!core_rst_n) begin
      last_group <= '0;
      last_pixels <= '0;
    end else begin
      last_group <= fault_group;
      last_pixels <= fault_pixels;
    end
  end

  // core side of the status handshake
  // A new snapshot is taken whenever the four-phase handshake is idle, and the fabric copy follows
  // the core within one round trip.
  assign idle = ~status_request & ~status_acknowledge_seen;

  always_ff @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      status_request <= 1'b0;
      report_loaded <= 1'b0;
      report_pending <= 1'b0;
    end else begin
      if (idle) begin
        status_request <= 1'b1;
        report_loaded <= report_pending;
      end else if (status_acknowledge_seen) begin
        status_request <= 1'b0;
      end
      if (start) begin
        report_pending <= 1'b1;
      end else if (status_request && status_acknowledge_seen && report_loaded) begin
        report_pending <= 1'b0;
      end
    end
  end

  mxu_sync u_status_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_handshake_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  // the snapshot holds during a reset of either side, because a copy may still be in flight
  assign snapshot_load = idle & core_handshake_rst_n;

  mxu_clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {running | busy, faulted, passes, fault_count, last_group, last_pixels};
  end

  // marks the snapshot that shows an accepted pass: report_pending as the snapshot edge samples it. The
  // accepted pass's fields change one edge after the acceptance, as report_pending rises, so a snapshot
  // of that edge still shows the pass before and is not marked. An enable register on the free-running
  // clock, held with the snapshot and, like it, not reset.
  always_ff @(posedge core_clk) begin
    if (snapshot_load) begin
      snapshot_report <= report_pending;
    end
  end

  // fabric side of the status handshake
  mxu_sync u_status_request_sync (
    .clk   (fab_clk),
    .rst_n (fab_handshake_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_handshake_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_seen;
    end
  end

  // only the core reset clears the copy, and a fabric reset leaves the last status readable
  assign copy_load = (status_request_seen & ~status_acknowledge & fab_handshake_rst_n) | ~fab_core_rst_n;

  mxu_clock_gate u_copy_gate (
    .clk         (fab_clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // the copy that loads at this edge shows the accepted pass
  assign report_copied = status_request_seen & ~status_acknowledge & fab_handshake_rst_n & snapshot_report;

  always_ff @(posedge copy_clk) begin
    if (!fab_core_rst_n) begin
      {status_busy, status_faulted, status_passes, status_fault_count, status_fault_group, status_fault_pixels} <= '0;
    end else begin
      {status_busy, status_faulted, status_passes, status_fault_count, status_fault_group, status_fault_pixels} <= snapshot;
    end
  end

endmodule
