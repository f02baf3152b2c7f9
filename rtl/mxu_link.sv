module mxu_link
  import mxu_pkg::*;
(
  input  logic                  fab_clk,
  input  logic                  fab_rst_sync_n,
  input  logic                  scan_en,
  input  logic                  lnk_in_valid,
  input  logic [LINK_WIDTH-1:0] lnk_in_data,
  output logic                  lnk_out_valid,
  output logic [LINK_WIDTH-1:0] lnk_out_data
);

  logic                  middle_valid;
  logic [LINK_WIDTH-1:0] middle_data;

  // one third of the width
  mxu_link_stage u_stage_1 (
    .clk       (fab_clk),
    .rst_n     (fab_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (lnk_in_valid),
    .in_data   (lnk_in_data),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  // two thirds of the width
  mxu_link_stage u_stage_2 (
    .clk       (fab_clk),
    .rst_n     (fab_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (lnk_out_valid),
    .out_data  (lnk_out_data)
  );

endmodule
