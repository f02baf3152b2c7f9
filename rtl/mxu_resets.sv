module mxu_resets (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  output logic core_rst_sync_n,
  output logic fab_rst_sync_n,
  output logic core_rst_in_fab_n,
  output logic fab_rst_in_core_n
);

  // own domains
  mxu_reset_sync u_core_in_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  mxu_reset_sync u_fab_in_fab (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_sync_n)
  );

  // other domains
  mxu_reset_sync u_core_in_fab (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_in_fab_n)
  );

  mxu_reset_sync u_fab_in_core (
    .clk       (core_clk),
    .rst_n_in  (fab_rst_n),
    .rst_n_out (fab_rst_in_core_n)
  );

endmodule
