module tile_ports_dump;

  string path;

  // the first tile's ports for 2 us once passes run back to back
  initial begin
    if (!$value$plusargs("dump_file=%s", path))
      $fatal(1, "no +dump_file");
    #2000;
    $dumpfile(path);
    $dumpvars(1, mxu_tb.dut.u_tile_0);
    #2000;
    $dumpoff;
  end

endmodule
