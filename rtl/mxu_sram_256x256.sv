module mxu_sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // a read repeated with the same address, as under a stall, keeps its word
  reread_keeps_word: assert property (
    @(posedge clk) (ce && !we && $past(ce && !we) && (addr == $past(addr))) |=> (rdata === $past(rdata))
  );

endmodule
