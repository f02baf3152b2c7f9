module mxu_tile_port_recorder;

  string path;
  int file;

  initial begin
    if (!$value$plusargs("tile_ports=%s", path))
      $fatal(1, "tile port recorder: no +tile_ports=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "tile port recorder: %s cannot be written", path);
    $fdisplay(file, "core_rst_n bc_valid bc_first bc_last bc_act wt_data stall cfg_valid cfg_channel cfg_scale cfg_bias cfg_shift scan_en scan_in drn_valid drn_last drn_q drn_residual");
  end

  // each edge's line holds what the tile's input registers take at that edge and what its drain
  // registers show just before it; the top's port registers change only in the update that follows
  always @(posedge mxu_tb.dut.u_tile_0.core_clk)
    $fdisplay(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
              mxu_tb.dut.u_tile_0.core_rst_n,
              mxu_tb.dut.u_tile_0.bc_valid,
              mxu_tb.dut.u_tile_0.bc_first,
              mxu_tb.dut.u_tile_0.bc_last,
              mxu_tb.dut.u_tile_0.bc_act,
              mxu_tb.dut.u_tile_0.wt_data,
              mxu_tb.dut.u_tile_0.stall,
              mxu_tb.dut.u_tile_0.cfg_valid,
              mxu_tb.dut.u_tile_0.cfg_channel,
              mxu_tb.dut.u_tile_0.cfg_scale,
              mxu_tb.dut.u_tile_0.cfg_bias,
              mxu_tb.dut.u_tile_0.cfg_shift,
              mxu_tb.dut.u_tile_0.scan_en,
              mxu_tb.dut.u_tile_0.scan_in,
              mxu_tb.dut.u_tile_0.drn_valid,
              mxu_tb.dut.u_tile_0.drn_last,
              mxu_tb.dut.u_tile_0.drn_q,
              mxu_tb.dut.u_tile_0.drn_residual);

  final
    $fclose(file);

endmodule
