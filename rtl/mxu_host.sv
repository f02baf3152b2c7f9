module mxu_host
  import mxu_pkg::*;
(
  input  logic                      fab_clk,
  input  logic                      fab_rst_sync_n,
  input  logic                      core_rst_in_fab_n,
  input  logic                      scan_en,

  input  logic                      ahb_hsel,
  input  logic [AHB_ADDR_WIDTH-1:0] ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic                      ahb_hmastlock,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  input  logic                      core_clk,
  input  logic                      core_rst_sync_n,
  input  logic                      fab_rst_in_core_n,
  input  logic                      start_ready,
  output logic                      start,
  output logic                      cfg_window,
  output logic [5:0]                cfg_words,
  output logic [10:0]               cfg_width,
  output logic [10:0]               cfg_height,
  output logic [SHIFT_WIDTH-1:0]    cfg_shift,
  output logic                      cfg_inject,
  output logic [5:0]                cfg_inject_bit,
  input  logic                      busy,
  input  logic                      pass_done,
  input  logic                      fault_valid,
  input  logic [GROUP_WIDTH-1:0]    fault_group,
  input  logic [2:0]                fault_pixels
);

  logic                   fab_handshake_rst_n;
  logic                   core_handshake_rst_n;

  logic                   write_ctrl;
  logic                   write_window;
  logic                   write_words;
  logic                   write_width;
  logic                   write_height;
  logic                   write_shift;
  logic                   start_write;
  logic                   start_refused;

  logic                   window;
  logic [5:0]             words;
  logic [10:0]            width;
  logic [10:0]            height;
  logic [4:0]             shift;
  logic                   next_window;
  logic [5:0]             next_words;
  logic [10:0]            next_width;
  logic [10:0]            next_height;
  logic [4:0]             next_shift;
  logic                   next_legal;

  logic                   pending;
  logic                   report_pending;
  logic                   report_copied;
  logic                   status_busy;
  logic                   status_faulted;
  logic [15:0]            status_passes;
  logic [15:0]            status_fault_count;
  logic [GROUP_WIDTH-1:0] status_fault_group;
  logic [2:0]             status_fault_pixels;

  // either reset clears both halves of each handshake
  assign fab_handshake_rst_n = fab_rst_sync_n & core_rst_in_fab_n;
  assign core_handshake_rst_n = core_rst_sync_n & fab_rst_in_core_n;

  // bus slave
  mxu_host_ahb u_ahb (
    .clk              (fab_clk),
    .rst_n            (fab_rst_sync_n),
    .core_rst_n       (core_rst_in_fab_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .status_word      ({status_passes, 13'd0, status_faulted, pending, status_busy | pending}),
    .fault_count_word ({16'd0, status_fault_count}),
    .fault_group_word ({13'd0, status_fault_pixels, status_fault_group}),
    .window_word      ({31'd0, next_window}),
    .words_word       ({26'd0, next_words}),
    .width_word       ({21'd0, next_width}),
    .height_word      ({21'd0, next_height}),
    .shift_word       ({27'd0, next_shift}),
    .start_refused    (start_refused),
    .write_ctrl       (write_ctrl),
    .write_window     (write_window),
    .write_words      (write_words),
    .write_width      (write_width),
    .write_height     (write_height),
    .write_shift      (write_shift)
  );

  // configuration registers
  mxu_host_config u_config (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .write_data   (ahb_hwdata),
    .write_window (write_window),
    .write_words  (write_words),
    .write_width  (write_width),
    .write_height (write_height),
    .write_shift  (write_shift),
    .window       (window),
    .words        (words),
    .width        (width),
    .height       (height),
    .shift        (shift),
    .next_window  (next_window),
    .next_words   (next_words),
    .next_width   (next_width),
    .next_height  (next_height),
    .next_shift   (next_shift),
    .next_legal   (next_legal)
  );

  // start request
  assign start_write = write_ctrl & ahb_hwdata[0];
  assign start_refused = pending | ~next_legal;

  mxu_host_start u_start (
    .fab_clk              (fab_clk),
    .fab_handshake_rst_n  (fab_handshake_rst_n),
    .scan_en              (scan_en),
    .start_write          (start_write),
    .window               (window),
    .words                (words),
    .width                (width),
    .height               (height),
    .shift                (shift),
    .inject               (ahb_hwdata[1]),
    .inject_bit           (ahb_hwdata[7:2]),
    .report_copied        (report_copied),
    .pending              (pending),
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .core_handshake_rst_n (core_handshake_rst_n),
    .start_ready          (start_ready),
    .start                (start),
    .cfg_window           (cfg_window),
    .cfg_words            (cfg_words),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .cfg_shift            (cfg_shift),
    .cfg_inject           (cfg_inject),
    .cfg_inject_bit       (cfg_inject_bit)
  );

  // status and fault log
  mxu_host_status u_status (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .core_handshake_rst_n (core_handshake_rst_n),
    .scan_en              (scan_en),
    .start                (start),
    .busy                 (busy),
    .pass_done            (pass_done),
    .fault_valid          (fault_valid),
    .fault_group          (fault_group),
    .fault_pixels         (fault_pixels),
    .report_pending       (report_pending),
    .report_copied        (report_copied),
    .fab_clk              (fab_clk),
    .fab_core_rst_n       (core_rst_in_fab_n),
    .fab_handshake_rst_n  (fab_handshake_rst_n),
    .status_busy          (status_busy),
    .status_faulted       (status_faulted),
    .status_passes        (status_passes),
    .status_fault_count   (status_fault_count),
    .status_fault_group   (status_fault_group),
    .status_fault_pixels  (status_fault_pixels)
  );

endmodule
