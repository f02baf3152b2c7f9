module mxu
  import mxu_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         fab_clk,
  input  logic                         core_rst_n,
  input  logic                         fab_rst_n,
  input  logic                         ld_valid,
  output logic                         ld_ready,
  input  logic [LOAD_ADDR_WIDTH-1:0]   ld_addr,
  input  logic [LOAD_DATA_WIDTH-1:0]   ld_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic                         out_last,
  output logic [OUT_DATA_WIDTH-1:0]    out_data,
  output logic                         fault,
  input  logic                         ahb_hsel,
  input  logic [AHB_ADDR_WIDTH-1:0]    ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [2:0]                   ahb_hburst,
  input  logic [3:0]                   ahb_hprot,
  input  logic                         ahb_hmastlock,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,
  input  logic                         lnk_in_valid,
  input  logic [LINK_WIDTH-1:0]        lnk_in_data,
  output logic                         lnk_out_valid,
  output logic [LINK_WIDTH-1:0]        lnk_out_data,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int ACT_WORD = TILE_CHANNELS * ACT_WIDTH;
  localparam int STEP_ACT = PIXELS * ACT_WIDTH;
  localparam int WEIGHT_WORD = 2 * ACT_WORD;

  // resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic core_rst_in_fab_n;
  logic fab_rst_in_core_n;

  // pass control
  logic start;
  logic start_ready;
  logic busy;
  logic pass_done;
  logic cfg_window;
  logic [5:0] cfg_words;
  logic [10:0] cfg_width;
  logic [10:0] cfg_height;
  logic [SHIFT_WIDTH-1:0] cfg_shift;
  logic cfg_inject;
  logic [5:0] cfg_inject_bit;

  // stall replicas
  logic [TILES-1:0] stall_tile;
  logic stall_seq;
  logic stall_weight;
  logic stall_check;
  logic stall_load;
  logic out_empty;

  // sequencer to feeder
  logic seq_valid;
  logic seq_first;
  logic seq_last;
  logic [2:0] seq_lane;
  logic [4:0] channel_word;
  logic [1:0] window_x;
  logic [1:0] window_y;
  logic [SRAM_ADDR_WIDTH-1:0] row_offset;
  logic [1:0] column_phase;
  logic at_left;
  logic at_right;
  logic at_top;
  logic at_bottom;
  logic [SRAM_ADDR_WIDTH-1:0] group_base;
  logic [5:0] words;
  logic [SRAM_ADDR_WIDTH-1:0] words_negative;

  // SRAM reads
  logic weight_read;
  logic [SRAM_ADDR_WIDTH-1:0] weight_address;
  logic wsum_read;
  logic [SRAM_ADDR_WIDTH-1:0] wsum_address;
  logic [ACT_SRAMS-1:0] act_read;
  logic [ACT_SRAMS-1:0][SRAM_ADDR_WIDTH-1:0] act_address;
  logic act_read_busy;

  // SRAM pins
  logic [1:0] wbuf_ce;
  logic [1:0] wbuf_we;
  logic [1:0][SRAM_ADDR_WIDTH-1:0] wbuf_addr;
  logic [COLUMNS-1:0][WEIGHT_WORD-1:0] wbuf_rdata;
  logic [ACT_SRAMS-1:0] abuf_ce;
  logic [ACT_SRAMS-1:0] abuf_we;
  logic [ACT_SRAMS-1:0][SRAM_ADDR_WIDTH-1:0] abuf_addr;
  logic [ACT_SRAMS-1:0][ACT_WORD-1:0] abuf_rdata;
  logic wsum_ce;
  logic wsum_we;
  logic [SRAM_ADDR_WIDTH-1:0] wsum_addr;
  logic [WSUM_WIDTH-1:0] wsum_rdata;

  // load port
  logic load_empty_next;
  logic [LOAD_DATA_WIDTH-1:0] write_data;
  logic [SRAM_ADDR_WIDTH-1:0] write_address;
  logic [1:0] weight_write;
  logic act_write;
  logic wsum_write;
  logic [TILES-1:0] cfg_write;
  logic [2:0] cfg_channel;
  logic [SCALE_WIDTH-1:0] cfg_scale;
  logic [BIAS_WIDTH-1:0] cfg_bias;
  logic [CHECK_WIDTH-1:0] bias_sum;

  // step stream at the spine
  logic step_valid;
  logic step_first;
  logic step_last;
  logic [STEP_ACT-1:0] step_act;
  logic [WSUM_WIDTH-1:0] step_ws;
  logic [TILES-1:0][ACT_WORD-1:0] tile_weight;

  // tile pins
  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] bc_valid;
  logic [TILES-1:0] bc_first;
  logic [TILES-1:0] bc_last;
  logic [TILES-1:0][STEP_ACT-1:0] bc_act;
  logic [TILES-1:0][ACT_WORD-1:0] wt_data;
  logic [TILES-1:0] tile_cfg_valid;
  logic [TILES-1:0][2:0] tile_cfg_channel;
  logic [TILES-1:0][SCALE_WIDTH-1:0] tile_cfg_scale;
  logic [TILES-1:0][BIAS_WIDTH-1:0] tile_cfg_bias;
  logic [TILES-1:0][SHIFT_WIDTH-1:0] tile_cfg_shift;
  logic [TILES-1:0] drn_valid;
  logic [TILES-1:0] drn_last;
  logic [TILES-1:0][ACT_WIDTH-1:0] drn_q;
  logic [TILES-1:0][Z_WIDTH-1:0] drn_residual;

  // drain receive registers
  logic [TILES-1:0] drain_valid;
  logic [TILES-1:0] drain_last;
  logic [TILES-1:0][ACT_WIDTH-1:0] drain_q;
  logic [TILES-1:0][Z_WIDTH-1:0] drain_residual;

  // check
  logic [PIXELS*CHECK_WIDTH-1:0] head_sum;
  logic [GROUP_WIDTH-1:0] head_group;
  logic head_release;
  logic fault_valid;
  logic [GROUP_WIDTH-1:0] fault_group;
  logic [2:0] fault_pixels;
  logic group_checked;

  // top scan chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // resets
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

  // host interface
  mxu_host u_host (
    .fab_clk           (fab_clk),
    .fab_rst_sync_n    (fab_rst_sync_n),
    .core_rst_in_fab_n (core_rst_in_fab_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hmastlock     (ahb_hmastlock),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_clk          (core_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .fab_rst_in_core_n (fab_rst_in_core_n),
    .start_ready       (start_ready),
    .start             (start),
    .cfg_window        (cfg_window),
    .cfg_words         (cfg_words),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_shift         (cfg_shift),
    .cfg_inject        (cfg_inject),
    .cfg_inject_bit    (cfg_inject_bit),
    .busy              (busy),
    .pass_done         (pass_done),
    .fault_valid       (fault_valid),
    .fault_group       (fault_group),
    .fault_pixels      (fault_pixels)
  );

  // fabric link
  mxu_link u_link (
    .fab_clk        (fab_clk),
    .fab_rst_sync_n (fab_rst_sync_n),
    .scan_en        (scan_en),
    .lnk_in_valid   (lnk_in_valid),
    .lnk_in_data    (lnk_in_data),
    .lnk_out_valid  (lnk_out_valid),
    .lnk_out_data   (lnk_out_data)
  );

  // sequencer
  mxu_seq u_seq (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .stall           (stall_seq),
    .start           (start),
    .cfg_window      (cfg_window),
    .cfg_words       (cfg_words),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .load_empty_next (load_empty_next),
    .group_checked   (group_checked),
    .out_empty       (out_empty),
    .busy            (busy),
    .start_ready     (start_ready),
    .pass_done       (pass_done),
    .step_valid      (seq_valid),
    .step_first      (seq_first),
    .step_last       (seq_last),
    .step_lane       (seq_lane),
    .channel_word    (channel_word),
    .window_x        (window_x),
    .window_y        (window_y),
    .row_offset      (row_offset),
    .column_phase    (column_phase),
    .at_left         (at_left),
    .at_right        (at_right),
    .at_top          (at_top),
    .at_bottom       (at_bottom),
    .group_base      (group_base),
    .words           (words),
    .words_negative  (words_negative),
    .weight_read     (weight_read),
    .weight_address  (weight_address),
    .wsum_read       (wsum_read),
    .wsum_address    (wsum_address)
  );

  // activation feeder
  mxu_feeder u_feeder (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .stall          (stall_seq),
    .step_valid     (seq_valid),
    .step_first     (seq_first),
    .step_last      (seq_last),
    .step_lane      (seq_lane),
    .channel_word   (channel_word),
    .window_x       (window_x),
    .window_y       (window_y),
    .row_offset     (row_offset),
    .column_phase   (column_phase),
    .at_left        (at_left),
    .at_right       (at_right),
    .at_top         (at_top),
    .at_bottom      (at_bottom),
    .group_base     (group_base),
    .words          (words),
    .words_negative (words_negative),
    .read_enable    (act_read),
    .read_address   (act_address),
    .read_busy      (act_read_busy),
    .read_data      (abuf_rdata),
    .bc_valid       (step_valid),
    .bc_first       (step_first),
    .bc_last        (step_last),
    .bc_act         (step_act)
  );

  // weights and weight sums
  mxu_weight_path u_weight_path (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .scan_en     (scan_en),
    .stall       (stall_weight),
    .weight_read (weight_read),
    .wsum_read   (wsum_read),
    .weight_data (wbuf_rdata),
    .wsum_data   (wsum_rdata),
    .tile_weight (tile_weight),
    .step_ws     (step_ws)
  );

  // load port
  mxu_load u_load (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .stall         (stall_load),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .busy          (busy),
    .start         (start),
    .act_read      (act_read_busy),
    .empty_next    (load_empty_next),
    .write_data    (write_data),
    .write_address (write_address),
    .weight_write  (weight_write),
    .act_write     (act_write),
    .wsum_write    (wsum_write),
    .cfg_write     (cfg_write),
    .cfg_channel   (cfg_channel),
    .cfg_scale     (cfg_scale),
    .cfg_bias      (cfg_bias),
    .bias_sum      (bias_sum)
  );

  // weight SRAMs, one for each half of a step's weights over its pair of tile columns: u_wbuf_0 holds half 0
  // (columns 0 and 1, tiles 0, 4, 1 and 5) and u_wbuf_1 half 1 (columns 2 and 3, tiles 2, 6, 3 and 7), word k at
  // step k in the load map's bit order, so that a load beat of a half is exactly one word and no write touches
  // half a word; both are read at the weight address, each with its own stall copies of address and chip enable
  mxu_sram_port u_wbuf_port_0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stall         (stall_weight),
    .read_enable   (weight_read),
    .read_address  (weight_address),
    .write_enable  (weight_write[0]),
    .write_address (write_address),
    .ce            (wbuf_ce[0]),
    .we            (wbuf_we[0]),
    .addr          (wbuf_addr[0])
  );

  mxu_sram_port u_wbuf_port_1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stall         (stall_weight),
    .read_enable   (weight_read),
    .read_address  (weight_address),
    .write_enable  (weight_write[1]),
    .write_address (write_address),
    .ce            (wbuf_ce[1]),
    .we            (wbuf_we[1]),
    .addr          (wbuf_addr[1])
  );

  mxu_sram_256x256 u_wbuf_0 (
    .clk   (core_clk),
    .ce    (wbuf_ce[0]),
    .we    (wbuf_we[0]),
    .addr  (wbuf_addr[0]),
    .wdata (write_data),
    .rdata ({wbuf_rdata[1], wbuf_rdata[0]})
  );

  mxu_sram_256x256 u_wbuf_1 (
    .clk   (core_clk),
    .ce    (wbuf_ce[1]),
    .we    (wbuf_we[1]),
    .addr  (wbuf_addr[1]),
    .wdata (write_data),
    .rdata ({wbuf_rdata[3], wbuf_rdata[2]})
  );

  // activation SRAMs, pixel x in SRAM x mod 4
  mxu_sram_port u_abuf_port_0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stall         (stall_load),
    .read_enable   (act_read[0]),
    .read_address  (act_address[0]),
    .write_enable  (act_write),
    .write_address (write_address),
    .ce            (abuf_ce[0]),
    .we            (abuf_we[0]),
    .addr          (abuf_addr[0])
  );

  mxu_sram_256x64 u_abuf_0 (
    .clk   (core_clk),
    .ce    (abuf_ce[0]),
    .we    (abuf_we[0]),
    .addr  (abuf_addr[0]),
    .wdata (write_data[ACT_WORD-1:0]),
    .rdata (abuf_rdata[0])
  );

  mxu_sram_port u_abuf_port_1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stall         (stall_load),
    .read_enable   (act_read[1]),
    .read_address  (act_address[1]),
    .write_enable  (act_write),
    .write_address (write_address),
    .ce            (abuf_ce[1]),
    .we            (abuf_we[1]),
    .addr          (abuf_addr[1])
  );

  mxu_sram_256x64 u_abuf_1 (
    .clk   (core_clk),
    .ce    (abuf_ce[1]),
    .we    (abuf_we[1]),
    .addr  (abuf_addr[1]),
    .wdata (write_data[2*ACT_WORD-1:ACT_WORD]),
    .rdata (abuf_rdata[1])
  );

  mxu_sram_port u_abuf_port_2 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stall         (stall_load),
    .read_enable   (act_read[2]),
    .read_address  (act_address[2]),
    .write_enable  (act_write),
    .write_address (write_address),
    .ce            (abuf_ce[2]),
    .we            (abuf_we[2]),
    .addr          (abuf_addr[2])
  );

  mxu_sram_256x64 u_abuf_2 (
    .clk   (core_clk),
    .ce    (abuf_ce[2]),
    .we    (abuf_we[2]),
    .addr  (abuf_addr[2]),
    .wdata (write_data[3*ACT_WORD-1:2*ACT_WORD]),
    .rdata (abuf_rdata[2])
  );

  mxu_sram_port u_abuf_port_3 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stall         (stall_load),
    .read_enable   (act_read[3]),
    .read_address  (act_address[3]),
    .write_enable  (act_write),
    .write_address (write_address),
    .ce            (abuf_ce[3]),
    .we            (abuf_we[3]),
    .addr          (abuf_addr[3])
  );

  mxu_sram_256x64 u_abuf_3 (
    .clk   (core_clk),
    .ce    (abuf_ce[3]),
    .we    (abuf_we[3]),
    .addr  (abuf_addr[3]),
    .wdata (write_data[4*ACT_WORD-1:3*ACT_WORD]),
    .rdata (abuf_rdata[3])
  );

  // weight-sum SRAM
  mxu_sram_port u_wsum_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .stall         (stall_weight),
    .read_enable   (wsum_read),
    .read_address  (wsum_address),
    .write_enable  (wsum_write),
    .write_address (write_address),
    .ce            (wsum_ce),
    .we            (wsum_we),
    .addr          (wsum_addr)
  );

  mxu_sram_256x32 u_wsum (
    .clk   (core_clk),
    .ce    (wsum_ce),
    .we    (wsum_we),
    .addr  (wsum_addr),
    .wdata (write_data[WSUM_WIDTH-1:0]),
    .rdata (wsum_rdata)
  );

  // tile driving registers
  mxu_tile_port u_tile_port_0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[0]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[0]),
    .load_write   (cfg_write[0]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[0]),
    .bc_valid     (bc_valid[0]),
    .bc_first     (bc_first[0]),
    .bc_last      (bc_last[0]),
    .bc_act       (bc_act[0]),
    .wt_data      (wt_data[0]),
    .cfg_valid    (tile_cfg_valid[0]),
    .cfg_channel  (tile_cfg_channel[0]),
    .cfg_scale    (tile_cfg_scale[0]),
    .cfg_bias     (tile_cfg_bias[0]),
    .cfg_shift    (tile_cfg_shift[0])
  );

  mxu_tile_port u_tile_port_1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[1]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[1]),
    .load_write   (cfg_write[1]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[1]),
    .bc_valid     (bc_valid[1]),
    .bc_first     (bc_first[1]),
    .bc_last      (bc_last[1]),
    .bc_act       (bc_act[1]),
    .wt_data      (wt_data[1]),
    .cfg_valid    (tile_cfg_valid[1]),
    .cfg_channel  (tile_cfg_channel[1]),
    .cfg_scale    (tile_cfg_scale[1]),
    .cfg_bias     (tile_cfg_bias[1]),
    .cfg_shift    (tile_cfg_shift[1])
  );

  mxu_tile_port u_tile_port_2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[2]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[2]),
    .load_write   (cfg_write[2]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[2]),
    .bc_valid     (bc_valid[2]),
    .bc_first     (bc_first[2]),
    .bc_last      (bc_last[2]),
    .bc_act       (bc_act[2]),
    .wt_data      (wt_data[2]),
    .cfg_valid    (tile_cfg_valid[2]),
    .cfg_channel  (tile_cfg_channel[2]),
    .cfg_scale    (tile_cfg_scale[2]),
    .cfg_bias     (tile_cfg_bias[2]),
    .cfg_shift    (tile_cfg_shift[2])
  );

  mxu_tile_port u_tile_port_3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[3]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[3]),
    .load_write   (cfg_write[3]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[3]),
    .bc_valid     (bc_valid[3]),
    .bc_first     (bc_first[3]),
    .bc_last      (bc_last[3]),
    .bc_act       (bc_act[3]),
    .wt_data      (wt_data[3]),
    .cfg_valid    (tile_cfg_valid[3]),
    .cfg_channel  (tile_cfg_channel[3]),
    .cfg_scale    (tile_cfg_scale[3]),
    .cfg_bias     (tile_cfg_bias[3]),
    .cfg_shift    (tile_cfg_shift[3])
  );

  mxu_tile_port u_tile_port_4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[4]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[4]),
    .load_write   (cfg_write[4]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[4]),
    .bc_valid     (bc_valid[4]),
    .bc_first     (bc_first[4]),
    .bc_last      (bc_last[4]),
    .bc_act       (bc_act[4]),
    .wt_data      (wt_data[4]),
    .cfg_valid    (tile_cfg_valid[4]),
    .cfg_channel  (tile_cfg_channel[4]),
    .cfg_scale    (tile_cfg_scale[4]),
    .cfg_bias     (tile_cfg_bias[4]),
    .cfg_shift    (tile_cfg_shift[4])
  );

  mxu_tile_port u_tile_port_5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[5]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[5]),
    .load_write   (cfg_write[5]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[5]),
    .bc_valid     (bc_valid[5]),
    .bc_first     (bc_first[5]),
    .bc_last      (bc_last[5]),
    .bc_act       (bc_act[5]),
    .wt_data      (wt_data[5]),
    .cfg_valid    (tile_cfg_valid[5]),
    .cfg_channel  (tile_cfg_channel[5]),
    .cfg_scale    (tile_cfg_scale[5]),
    .cfg_bias     (tile_cfg_bias[5]),
    .cfg_shift    (tile_cfg_shift[5])
  );

  mxu_tile_port u_tile_port_6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[6]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[6]),
    .load_write   (cfg_write[6]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[6]),
    .bc_valid     (bc_valid[6]),
    .bc_first     (bc_first[6]),
    .bc_last      (bc_last[6]),
    .bc_act       (bc_act[6]),
    .wt_data      (wt_data[6]),
    .cfg_valid    (tile_cfg_valid[6]),
    .cfg_channel  (tile_cfg_channel[6]),
    .cfg_scale    (tile_cfg_scale[6]),
    .cfg_bias     (tile_cfg_bias[6]),
    .cfg_shift    (tile_cfg_shift[6])
  );

  mxu_tile_port u_tile_port_7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[7]),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .weight       (tile_weight[7]),
    .load_write   (cfg_write[7]),
    .load_channel (cfg_channel),
    .load_scale   (cfg_scale),
    .load_bias    (cfg_bias),
    .pass_shift   (cfg_shift),
    .tile_rst_n   (tile_rst_n[7]),
    .bc_valid     (bc_valid[7]),
    .bc_first     (bc_first[7]),
    .bc_last      (bc_last[7]),
    .bc_act       (bc_act[7]),
    .wt_data      (wt_data[7]),
    .cfg_valid    (tile_cfg_valid[7]),
    .cfg_channel  (tile_cfg_channel[7]),
    .cfg_scale    (tile_cfg_scale[7]),
    .cfg_bias     (tile_cfg_bias[7]),
    .cfg_shift    (tile_cfg_shift[7])
  );

  // tiles, north row 0 to 3 and south row 4 to 7
  mxu_tile u_tile_0 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[0]),
    .bc_valid     (bc_valid[0]),
    .bc_first     (bc_first[0]),
    .bc_last      (bc_last[0]),
    .bc_act       (bc_act[0]),
    .wt_data      (wt_data[0]),
    .stall        (stall_tile[0]),
    .cfg_valid    (tile_cfg_valid[0]),
    .cfg_channel  (tile_cfg_channel[0]),
    .cfg_scale    (tile_cfg_scale[0]),
    .cfg_bias     (tile_cfg_bias[0]),
    .cfg_shift    (tile_cfg_shift[0]),
    .drn_valid    (drn_valid[0]),
    .drn_last     (drn_last[0]),
    .drn_q        (drn_q[0]),
    .drn_residual (drn_residual[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_1 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[1]),
    .bc_valid     (bc_valid[1]),
    .bc_first     (bc_first[1]),
    .bc_last      (bc_last[1]),
    .bc_act       (bc_act[1]),
    .wt_data      (wt_data[1]),
    .stall        (stall_tile[1]),
    .cfg_valid    (tile_cfg_valid[1]),
    .cfg_channel  (tile_cfg_channel[1]),
    .cfg_scale    (tile_cfg_scale[1]),
    .cfg_bias     (tile_cfg_bias[1]),
    .cfg_shift    (tile_cfg_shift[1]),
    .drn_valid    (drn_valid[1]),
    .drn_last     (drn_last[1]),
    .drn_q        (drn_q[1]),
    .drn_residual (drn_residual[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_2 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[2]),
    .bc_valid     (bc_valid[2]),
    .bc_first     (bc_first[2]),
    .bc_last      (bc_last[2]),
    .bc_act       (bc_act[2]),
    .wt_data      (wt_data[2]),
    .stall        (stall_tile[2]),
    .cfg_valid    (tile_cfg_valid[2]),
    .cfg_channel  (tile_cfg_channel[2]),
    .cfg_scale    (tile_cfg_scale[2]),
    .cfg_bias     (tile_cfg_bias[2]),
    .cfg_shift    (tile_cfg_shift[2]),
    .drn_valid    (drn_valid[2]),
    .drn_last     (drn_last[2]),
    .drn_q        (drn_q[2]),
    .drn_residual (drn_residual[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_3 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[3]),
    .bc_valid     (bc_valid[3]),
    .bc_first     (bc_first[3]),
    .bc_last      (bc_last[3]),
    .bc_act       (bc_act[3]),
    .wt_data      (wt_data[3]),
    .stall        (stall_tile[3]),
    .cfg_valid    (tile_cfg_valid[3]),
    .cfg_channel  (tile_cfg_channel[3]),
    .cfg_scale    (tile_cfg_scale[3]),
    .cfg_bias     (tile_cfg_bias[3]),
    .cfg_shift    (tile_cfg_shift[3]),
    .drn_valid    (drn_valid[3]),
    .drn_last     (drn_last[3]),
    .drn_q        (drn_q[3]),
    .drn_residual (drn_residual[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_4 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[4]),
    .bc_valid     (bc_valid[4]),
    .bc_first     (bc_first[4]),
    .bc_last      (bc_last[4]),
    .bc_act       (bc_act[4]),
    .wt_data      (wt_data[4]),
    .stall        (stall_tile[4]),
    .cfg_valid    (tile_cfg_valid[4]),
    .cfg_channel  (tile_cfg_channel[4]),
    .cfg_scale    (tile_cfg_scale[4]),
    .cfg_bias     (tile_cfg_bias[4]),
    .cfg_shift    (tile_cfg_shift[4]),
    .drn_valid    (drn_valid[4]),
    .drn_last     (drn_last[4]),
    .drn_q        (drn_q[4]),
    .drn_residual (drn_residual[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_5 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[5]),
    .bc_valid     (bc_valid[5]),
    .bc_first     (bc_first[5]),
    .bc_last      (bc_last[5]),
    .bc_act       (bc_act[5]),
    .wt_data      (wt_data[5]),
    .stall        (stall_tile[5]),
    .cfg_valid    (tile_cfg_valid[5]),
    .cfg_channel  (tile_cfg_channel[5]),
    .cfg_scale    (tile_cfg_scale[5]),
    .cfg_bias     (tile_cfg_bias[5]),
    .cfg_shift    (tile_cfg_shift[5]),
    .drn_valid    (drn_valid[5]),
    .drn_last     (drn_last[5]),
    .drn_q        (drn_q[5]),
    .drn_residual (drn_residual[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_6 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[6]),
    .bc_valid     (bc_valid[6]),
    .bc_first     (bc_first[6]),
    .bc_last      (bc_last[6]),
    .bc_act       (bc_act[6]),
    .wt_data      (wt_data[6]),
    .stall        (stall_tile[6]),
    .cfg_valid    (tile_cfg_valid[6]),
    .cfg_channel  (tile_cfg_channel[6]),
    .cfg_scale    (tile_cfg_scale[6]),
    .cfg_bias     (tile_cfg_bias[6]),
    .cfg_shift    (tile_cfg_shift[6]),
    .drn_valid    (drn_valid[6]),
    .drn_last     (drn_last[6]),
    .drn_q        (drn_q[6]),
    .drn_residual (drn_residual[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mxu_tile u_tile_7 (
    .core_clk     (core_clk),
    .core_rst_n   (tile_rst_n[7]),
    .bc_valid     (bc_valid[7]),
    .bc_first     (bc_first[7]),
    .bc_last      (bc_last[7]),
    .bc_act       (bc_act[7]),
    .wt_data      (wt_data[7]),
    .stall        (stall_tile[7]),
    .cfg_valid    (tile_cfg_valid[7]),
    .cfg_channel  (tile_cfg_channel[7]),
    .cfg_scale    (tile_cfg_scale[7]),
    .cfg_bias     (tile_cfg_bias[7]),
    .cfg_shift    (tile_cfg_shift[7]),
    .drn_valid    (drn_valid[7]),
    .drn_last     (drn_last[7]),
    .drn_q        (drn_q[7]),
    .drn_residual (drn_residual[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out     (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // drain receive registers
  mxu_drain_port u_drain_port_0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[0]),
    .drn_valid    (drn_valid[0]),
    .drn_last     (drn_last[0]),
    .drn_q        (drn_q[0]),
    .drn_residual (drn_residual[0]),
    .valid        (drain_valid[0]),
    .last         (drain_last[0]),
    .q            (drain_q[0]),
    .residual     (drain_residual[0])
  );

  mxu_drain_port u_drain_port_1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[1]),
    .drn_valid    (drn_valid[1]),
    .drn_last     (drn_last[1]),
    .drn_q        (drn_q[1]),
    .drn_residual (drn_residual[1]),
    .valid        (drain_valid[1]),
    .last         (drain_last[1]),
    .q            (drain_q[1]),
    .residual     (drain_residual[1])
  );

  mxu_drain_port u_drain_port_2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[2]),
    .drn_valid    (drn_valid[2]),
    .drn_last     (drn_last[2]),
    .drn_q        (drn_q[2]),
    .drn_residual (drn_residual[2]),
    .valid        (drain_valid[2]),
    .last         (drain_last[2]),
    .q            (drain_q[2]),
    .residual     (drain_residual[2])
  );

  mxu_drain_port u_drain_port_3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[3]),
    .drn_valid    (drn_valid[3]),
    .drn_last     (drn_last[3]),
    .drn_q        (drn_q[3]),
    .drn_residual (drn_residual[3]),
    .valid        (drain_valid[3]),
    .last         (drain_last[3]),
    .q            (drain_q[3]),
    .residual     (drain_residual[3])
  );

  mxu_drain_port u_drain_port_4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[4]),
    .drn_valid    (drn_valid[4]),
    .drn_last     (drn_last[4]),
    .drn_q        (drn_q[4]),
    .drn_residual (drn_residual[4]),
    .valid        (drain_valid[4]),
    .last         (drain_last[4]),
    .q            (drain_q[4]),
    .residual     (drain_residual[4])
  );

  mxu_drain_port u_drain_port_5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[5]),
    .drn_valid    (drn_valid[5]),
    .drn_last     (drn_last[5]),
    .drn_q        (drn_q[5]),
    .drn_residual (drn_residual[5]),
    .valid        (drain_valid[5]),
    .last         (drain_last[5]),
    .q            (drain_q[5]),
    .residual     (drain_residual[5])
  );

  mxu_drain_port u_drain_port_6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[6]),
    .drn_valid    (drn_valid[6]),
    .drn_last     (drn_last[6]),
    .drn_q        (drn_q[6]),
    .drn_residual (drn_residual[6]),
    .valid        (drain_valid[6]),
    .last         (drain_last[6]),
    .q            (drain_q[6]),
    .residual     (drain_residual[6])
  );

  mxu_drain_port u_drain_port_7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_tile[7]),
    .drn_valid    (drn_valid[7]),
    .drn_last     (drn_last[7]),
    .drn_q        (drn_q[7]),
    .drn_residual (drn_residual[7]),
    .valid        (drain_valid[7]),
    .last         (drain_last[7]),
    .q            (drain_q[7]),
    .residual     (drain_residual[7])
  );

  // checksum prediction from the broadcast
  mxu_predictor u_predictor (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .stall        (stall_check),
    .start        (start),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_act     (step_act),
    .step_ws      (step_ws),
    .bias_sum     (bias_sum),
    .head_release (head_release),
    .head_sum     (head_sum),
    .head_group   (head_group)
  );

  // check of the drained values
  mxu_checker u_checker (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .scan_en        (scan_en),
    .stall          (stall_check),
    .start          (start),
    .cfg_shift      (cfg_shift),
    .cfg_inject     (cfg_inject),
    .cfg_inject_bit (cfg_inject_bit),
    .drain_valid    (drain_valid[0]),
    .drain_q        (drain_q),
    .drain_residual (drain_residual),
    .head_sum       (head_sum),
    .head_group     (head_group),
    .head_release   (head_release),
    .fault          (fault),
    .fault_valid    (fault_valid),
    .fault_group    (fault_group),
    .fault_pixels   (fault_pixels),
    .group_checked  (group_checked)
  );

  // output stream and stall register
  mxu_out u_out (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid[0]),
    .drain_last   (drain_last[0]),
    .drain_q      (drain_q),
    .out_ready    (out_ready),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .stall_tile   (stall_tile),
    .stall_seq    (stall_seq),
    .stall_weight (stall_weight),
    .stall_check  (stall_check),
    .stall_load   (stall_load),
    .out_empty    (out_empty)
  );

endmodule
